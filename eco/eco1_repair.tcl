# ============================================================================
# eco1_repair.tcl  ECO 1 timing repair rounds on extracted parasitics
# ============================================================================

# Inputs in ECO_OUT_DIR: eco1_routed.odb, rerouted_place_route.txt,
# drc_place_route.txt. Outputs there: final.odb, final.def, final.v,
# final.spef, the change lists and eco1_summary.txt.

set_thread_count $::env(THREADS)
set out         $::env(ECO_OUT_DIR)
set eco_dir     [file dirname [file normalize [info script]]]
set logs        [file join $out logs]
set reports     $::env(BACKEND_REPORTS)
set stage_start [clock seconds]
file mkdir $logs $reports

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Extraction, timing and each repair round run in sessions of their own.
# Extraction reorders the wires of the database that it reads, and a second
# round in one session stopped the resizer with RSZ-0074 on a net whose
# global route the first round's detailed route had left behind. A round
# that is rolled back is thereby simply never read again.
proc session {script log args} {
    exec env {*}$args openroad -no_init -exit -threads $::env(THREADS) $script >& [file join $::logs $log]
}
proc read_result {path} {
    set channel [open $path]
    set result [read $channel]
    close $channel
    return [string trim $result]
}

proc timing_of {odb name} {
    set spef [file join $::out eco1_$name.spef]
    session $::env(FLOW_DIR)/extract.tcl extract_$name.log STAGE_IN=$odb STAGE_OUT=$spef
    set result [file join $::out timing_$name.txt]
    session [file join $::eco_dir eco1_timing.tcl] timing_$name.log STAGE_IN=$odb ECO_SPEF=$spef \
        ECO_RESULT=$result ECO_REPORT=[file join $::reports eco1_timing_$name.rpt]
    return [concat [list spef $spef] [read_result $result]]
}

proc slack_line {slacks} {
    return [format "slow setup %.1f hold %.1f, fast setup %.1f hold %.1f ps" {*}$slacks]
}
proc miss_total {misses} {
    return [tcl::mathop::+ {*}$misses]
}

# ----------------------------------------------------------------------------
# Routed patch
# ----------------------------------------------------------------------------

set routed [file join $out eco1_routed.odb]
set timing [timing_of $routed routed]
set kept_odb    $routed
set kept_spef   [dict get $timing spef]
set kept_slacks [dict get $timing slacks]
set kept_misses [dict get $timing misses]
set kept_nets   [split [read_result [file join $out rerouted_place_route.txt]] \n]
set kept_drc    [read_result [file join $out drc_place_route.txt]]
puts "eco1: routed patch, [slack_line $kept_slacks], misses $kept_misses"
set rounds [list [list routed - - - [llength $kept_nets] $kept_drc $kept_slacks $kept_misses]]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# A round repairs slew, load, setup and hold on the kept checkpoint's
# extraction, legalizes only its new and resized cells, routes again only
# the nets whose pins changed, and is extracted and timed again. A round is
# kept only if it reduces the number of misses (setup and hold violating
# endpoints plus slew and load violators), or, with equal misses, lowers
# neither the worst setup slack nor the worst hold slack at any corner.
# Otherwise the round is rolled back to the checkpoint that it started
# from, and the rounds end. This is stricter than the release's ECO stage,
# which keeps a round while its worst slack stays above the lower of zero
# and the previous worst. Rounds also end when nothing misses, when a
# repair changes no cell, or after the third.
proc round_is_kept {slacks misses kept_slacks kept_misses} {
    if {[miss_total $misses] < [miss_total $kept_misses]} { return 1 }
    if {[miss_total $misses] > [miss_total $kept_misses]} { return 0 }
    foreach slack $slacks kept $kept_slacks {
        if {$slack < $kept} { return 0 }
    }
    return 1
}

set rolled_back ""
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
    if {[miss_total $kept_misses] == 0} break
    set round_start [clock seconds]
    set round_odb [file join $out eco1_round$round.odb]
    set result_file [file join $out round$round.txt]
    if {[catch {session [file join $eco_dir eco1_round.tcl] round$round.log STAGE_IN=$kept_odb \
            ECO_SPEF=$kept_spef STAGE_OUT=$round_odb ECO_RESULT=$result_file \
            ECO_ROUND=eco1_round$round} error]} {
        set line [lsearch -inline [split [exec cat [file join $logs round$round.log]] \n] {*ERROR*}]
        puts "eco1: round $round stopped ($line), the round is rolled back"
        set rolled_back "round $round, stopped: [string range $line 0 120]"
        break
    }
    set result [read_result $result_file]
    if {![dict get $result changed]} {
        puts "eco1: round $round: the repair changed no cell"
        break
    }

    set timing [timing_of $round_odb round$round]
    set slacks [dict get $timing slacks]
    set misses [dict get $timing misses]
    set rerouted [dict get $result rerouted]
    set minutes [expr {([clock seconds] - $round_start) / 60.0}]
    puts [format "eco1: round %d: %d added, %d resized, %d removed, %d nets rerouted, %d DRC, %s, misses %s, %.1f min" \
        $round [dict get $result added] [dict get $result resized] [dict get $result removed] [llength $rerouted] \
        [dict get $result drc] [slack_line $slacks] $misses $minutes]
    lappend rounds [list $round [dict get $result added] [dict get $result resized] [dict get $result removed] \
        [llength $rerouted] [dict get $result drc] $slacks $misses]

    if {![round_is_kept $slacks $misses $kept_slacks $kept_misses]} {
        puts "eco1: round $round: [slack_line $slacks], misses $misses against [slack_line $kept_slacks],\
            misses $kept_misses before; the round is rolled back"
        set rolled_back "round $round, worse than its start"
        break
    }
    set kept_odb    $round_odb
    set kept_spef   [dict get $timing spef]
    set kept_slacks $slacks
    set kept_misses $misses
    set kept_nets   [lsort -unique [concat $kept_nets $rerouted]]
    set kept_drc    [dict get $result drc]
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set final [file join $out final.odb]
file copy -force $kept_odb $final
file mtime $final [clock seconds]
file copy -force $kept_spef [file join $out final.spef]
session $::env(FLOW_DIR)/eco_outputs.tcl outputs.log STAGE_IN=$final STAGE_OUT=[file join $out final]
session [file join $eco_dir eco1_changes.tcl] changes.log STAGE_IN=$final
set channel [open [file join $out eco1_rerouted_nets.txt] w]
puts $channel [join [lsort -unique $kept_nets] \n]
close $channel

# Each mode in a session of its own, because the shared port constraints can
# be read only once in a session
foreach mode {func shift} {
    session $::env(FLOW_DIR)/mode_timing.tcl timing_$mode.log STAGE_IN=$final \
        TIMING_SPEF=[file join $out final.spef] TIMING_MODE=$mode \
        TIMING_REPORT=[file join $reports eco1_timing_$mode.rpt]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open [file join $out eco1_summary.txt] w]
puts $summary "ECO 1 on [file tail $::env(ECO_START_ODB)], worst slack in ps, misses as setup/hold/slew/load\n"
set columns "%-7s %6s %8s %8s %9s %5s %11s %10s %11s %10s  %s"
puts $summary [format $columns step added resized removed rerouted DRC "slow setup" "slow hold" "fast setup" "fast hold" misses]
foreach row $rounds {
    lassign $row step added resized removed rerouted drc slacks misses
    puts $summary [format $columns $step $added $resized $removed $rerouted $drc {*}$slacks [join $misses /]]
}
if {$rolled_back ne ""} {
    puts $summary "\nRolled back: $rolled_back. final.odb is [file tail $kept_odb]."
} else {
    puts $summary "\nfinal.odb is [file tail $kept_odb]."
}
puts $summary "\n[lsearch -inline [split [exec cat [file join $logs changes.log]] \n] {eco1 changes:*}]"
puts $summary "Nets rerouted: [llength [lsort -unique $kept_nets]], detailed route DRC: $kept_drc"
puts $summary "\nEach mode on final.spef\n"
foreach mode {func shift} {
    set report [open [file join $reports eco1_timing_$mode.rpt]]
    for {set line 0} {$line < 4} {incr line} {
        puts $summary "$mode  [gets $report]"
    }
    close $report
}
puts $summary [format "\nStage time %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $summary
puts [exec cat [file join $out eco1_summary.txt]]
