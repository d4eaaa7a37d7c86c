# ============================================================================
# eco.tcl  Repair of the routed block on extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1

set block       [ord::get_db_block]
set stem        [file rootname $::env(STAGE_OUT)]
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Procedures shared by the rounds
# ----------------------------------------------------------------------------

# Extraction reorders every wire of the database that it reads and drops the
# router's patches. It therefore runs in a session of its own on a
# checkpoint, so that the wires kept here are never extracted in place. The
# kit has one set of extraction rules, and each corner reads the file on its
# own.
proc extract_apart {odb spef name} {
    exec env STAGE_IN=$odb STAGE_OUT=$spef \
        openroad -no_init -exit -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl \
        >& [file join $::env(ECO_LOGS) eco_extract_$name.log]
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Worst slack in ps: slow setup, slow hold, fast setup, fast hold
proc corner_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            lappend slacks [expr {1e12 * [sta::worst_slack_scene $corner $delay]}]
        }
    }
    return $slacks
}

proc slack_line {slacks} {
    return [format "slow setup %.1f hold %.1f, fast setup %.1f hold %.1f ps" {*}$slacks]
}

# The fanout count is left out because it crashes in this OpenSTA.
# report_corner_slack lists the fanout violators.
proc slew_load_violators {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Each signal net's pins, with the master and place of their cells. A net
# whose record changes across the repair and legalization is routed again.
proc net_pin_places {block} {
    set places [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The router splits its wires on the edges of the global-routing cells. Read
# back from the database, a wire that ends there with no extension (a short
# M2 stub onto a scan flop's pin) leaves that pin without an access point
# inside the router's window, and the route stops with DRT-1231 even where
# nothing changed. Those nets are found here and routed again as well.
proc nets_ending_on_gcell_edges {block} {
    set grid [$block getGCellGrid]
    set columns [dict create]
    foreach x [$grid getGridX] {
        dict set columns $x 1
    }
    set rows [dict create]
    foreach y [$grid getGridY] {
        dict set rows $y 1
    }
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint_ext] x y extension
            if {$extension == 0 && ([dict exists $columns $x] || [dict exists $rows $y])} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Signal nets of the pins and ports that the router's DRT-1231 lines name
proc nets_without_access {block route_log} {
    set nets {}
    foreach line [lsearch -all -inline [split $route_log \n] *DRT-1231*] {
        foreach word [split $line] {
            set word [string trimright $word .,:;]
            set net NULL
            if {[string first / $word] > 0} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            } elseif {[set bterm [$block findBTerm $word]] ne "NULL"} {
                set net [$bterm getNet]
            }
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Timing of the routed database
# ----------------------------------------------------------------------------

# The port constraints take their clock reference from the timing in place
# when they are read, so they are read after the first extraction.
set spef ${stem}_start.spef
extract_apart $::env(STAGE_IN) $spef start
read_repair_constraints
report_corner_slack [stage_report eco_timing_before.rpt]

set slacks    [corner_slacks]
set violators [slew_load_violators]
puts "eco: routed database, [slack_line $slacks], $violators slew or load violators"
set rounds [list [list start - - - - - - - - $slacks]]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs on the last extraction, legalizes only the new and
# resized cells, routes again only the nets whose pins changed, and is
# extracted and timed again. The resizer judges its changes on its own
# estimate of the new wires, and the router also moves wires that it was not
# asked to move, so a round can leave the block worse than it found it (run
# 013: setup from +9.3 to -22.7 ps, then -42.5 ps). Each round is therefore
# judged on its extraction against the database that it started from, and is
# kept only if it leaves fewer or as many slew and load misses and a worst
# slack, over both corners and both checks, no lower than before or not
# below zero. A round that fails this, or whose repair stops on an error,
# is rolled back: the stage ends on the database that the round started
# from. Rounds also end when nothing misses, when the repair changes no
# cell, or after the third.
proc worst_of {slacks} {
    return [lindex [lsort -real $slacks] 0]
}
proc round_is_better {slacks violators kept_slacks kept_violators} {
    if {$violators > $kept_violators} { return 0 }
    set floor [expr {min(0.0, [worst_of $kept_slacks])}]
    return [expr {[worst_of $slacks] >= $floor}]
}

set kept_odb       $::env(STAGE_IN)
set kept_spef      $spef
set kept_slacks    $slacks
set kept_violators $violators
set rolled_back    ""
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
    if {$violators == 0 && [worst_of $slacks] >= 0} break
    set round_start [clock seconds]

    # Records before the repair
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set pins_before [net_pin_places $block]

    # Repair
    global_route -start_incremental
    if {[catch {
        repair_design -verbose
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
    } repair_error]} {
        puts "eco: round $round: the repair stopped ($repair_error), the round is rolled back"
        set rolled_back "round $round, repair stopped: [string range [lindex [split $repair_error \n] 0] 0 120]"
        lappend rounds [list $round - - - - - - - - $kept_slacks]
        break
    }

    # Added, resized and removed cells
    set added   0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $masters_before $name]} {
            incr added
        } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set removed 0
    dict for {name master} $masters_before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "eco: round $round: $added cells added, $resized resized, $removed removed"
    if {$added + $resized + $removed == 0} {
        global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt]
        puts "eco: round $round: the repair changed no cell, the routing is kept"
        break
    }

    # Legalization of new and resized cells, the rest locked
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of nets whose pins were added, resized or moved
    set pins_after [net_pin_places $block]
    set touched {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend touched [$block findNet $name]
        }
    }
    destroy_wires $touched
    set edge_nets [nets_ending_on_gcell_edges $block]
    destroy_wires $edge_nets
    puts "eco: round $round: wires of [llength $touched] nets with changed pins and [llength $edge_nets] nets ending on gcell edges removed"
    global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt]

    # Fill
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect

    # Detailed route
    #
    # Should the router still stop with DRT-1231 on a pin of a net that kept
    # its wires, that net loses them too, and the route starts again.
    set stuck {}
    set attempts 0
    while {[catch {tee -variable route_log \
            [list detailed_route -output_drc [stage_report eco_drc.rpt] -verbose 1]} route_error]} {
        set nets [nets_without_access $block $route_log]
        if {![string match *DRT-1231* $route_error] || [llength $nets] == 0 || [incr attempts] > 2} {
            error "eco: detailed route of round $round failed ($route_error)"
        }
        destroy_wires $nets
        lappend stuck {*}$nets
        puts "eco: round $round: DRT-1231, wires of [llength $nets] more nets removed, routing again"
    }
    set drc [drt::detailed_route_num_drvs]
    check_antennas -report_file [stage_report eco_antennas.rpt]
    if {![design_is_routed]} {
        write_db ${stem}_unrouted.odb
        error "eco: the design has unrouted nets, database kept as ${stem}_unrouted.odb"
    }

    # Timing on the new wires
    global_connect
    set round_odb ${stem}_round$round.odb
    write_db $round_odb
    set spef ${stem}_round$round.spef
    extract_apart $round_odb $spef round$round
    report_corner_slack [stage_report eco_timing_round$round.rpt]

    set slacks    [corner_slacks]
    set violators [slew_load_violators]
    set rerouted  [expr {[llength $touched] + [llength $edge_nets] + [llength $stuck]}]
    set minutes   [expr {([clock seconds] - $round_start) / 60.0}]
    puts [format "eco: round %d: %d nets rerouted (%d for DRT-1231), %d DRC, %s, %d slew or load violators, %.1f min" \
        $round $rerouted [llength $stuck] $drc [slack_line $slacks] $violators $minutes]
    lappend rounds [list $round $added $resized $removed $rerouted [llength $edge_nets] [llength $stuck] $drc \
        [format %.1f $minutes] $slacks]

    # Judgement of the round
    if {![round_is_better $slacks $violators $kept_slacks $kept_violators]} {
        puts "eco: round $round: [slack_line $slacks] and $violators slew or load violators against\
            [slack_line $kept_slacks] and $kept_violators before; the round is rolled back"
        set rolled_back "round $round, worse than its start"
        break
    }
    set kept_odb       $round_odb
    set kept_spef      $spef
    set kept_slacks    $slacks
    set kept_violators $violators
}

if {$kept_violators > 0 || [worst_of $kept_slacks] < 0} {
    puts "eco: misses remain on the kept database, [slack_line $kept_slacks], $kept_violators slew or load violators"
}

# ----------------------------------------------------------------------------
# Checkpoint, DEF and netlist
# ----------------------------------------------------------------------------

# The kept database becomes the stage's output. Its DEF and netlist are
# written in a session of their own, since a rolled-back round leaves this
# session on the database that it rejected.
file copy -force $kept_odb $::env(STAGE_OUT)
# A copy keeps its source's date, and make judges the stage by the output's.
file mtime $::env(STAGE_OUT) [clock seconds]
set spef $kept_spef
exec env STAGE_IN=$::env(STAGE_OUT) STAGE_OUT=$stem \
    openroad -no_init -exit -threads $::env(THREADS) $::env(FLOW_DIR)/eco_outputs.tcl \
    >& [file join $::env(ECO_LOGS) eco_outputs.log]

# ----------------------------------------------------------------------------
# Slack of each mode
# ----------------------------------------------------------------------------

# Each mode is timed in a session of its own, because the shared port
# constraints can be read only once in a session.
foreach mode {func shift} {
    exec env STAGE_IN=$::env(STAGE_OUT) TIMING_SPEF=$spef TIMING_MODE=$mode \
        TIMING_REPORT=[stage_report eco_timing_$mode.rpt] \
        openroad -no_init -exit -threads $::env(THREADS) $::env(FLOW_DIR)/mode_timing.tcl \
        >& [file join $::env(ECO_LOGS) eco_timing_$mode.log]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set stage_minutes [expr {([clock seconds] - $stage_start) / 60.0}]
set summary [open [stage_report eco_summary.rpt] w]
puts $summary "ECO of $::env(STAGE_IN) on extracted parasitics, worst slack in ps\n"
set columns "%-6s %6s %8s %8s %9s %6s %8s %5s %8s %11s %10s %11s %10s"
puts $summary [format $columns round added resized removed rerouted edge DRT-1231 DRC minutes \
    "slow setup" "slow hold" "fast setup" "fast hold"]
foreach row $rounds {
    lassign $row round added resized removed rerouted edge stuck drc minutes slacks
    set slack_columns [lmap slack $slacks {format %.1f $slack}]
    puts $summary [format $columns $round $added $resized $removed $rerouted $edge $stuck $drc $minutes \
        {*}$slack_columns]
}
if {$rolled_back ne ""} {
    puts $summary "\nRolled back: $rolled_back. The stage's output is [file tail $kept_odb]."
} else {
    puts $summary "\nThe stage's output is [file tail $kept_odb]."
}
puts $summary "\nEach mode on the final parasitics, [file tail $spef]\n"
foreach mode {func shift} {
    set report [open [stage_report eco_timing_$mode.rpt]]
    for {set line 0} {$line < 4} {incr line} {
        puts $summary "$mode  [gets $report]"
    }
    close $report
}
puts $summary [format "\nStage time %.1f min" $stage_minutes]
close $summary

puts [exec cat [stage_report eco_summary.rpt]]
