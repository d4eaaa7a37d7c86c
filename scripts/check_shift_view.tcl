# ============================================================================
# check_shift_view.tcl  Clocked registers and shift paths under a view
# ============================================================================

set failures {}

proc verdict {failures summary} {
    if {[llength $failures] == 0} {
        puts "SHIFT VIEW PASS: $summary"
        exit 0
    }
    foreach failure $failures {
        puts "  FAIL $failure"
    }
    puts "SHIFT VIEW FAIL: [join $failures {; }]"
    exit 1
}

# Warnings and errors of a read step, which the check must not pass over.
# OpenSTA's with_output_to_variable runs its body in a frame of its own and
# swallows an error, so the step and its error pass through globals.
proc read_step {label command} {
    set ::step_command $command
    set ::step_error ""
    with_output_to_variable text {
        if {[catch {uplevel #0 $::step_command} message]} {
            set ::step_error $message
        }
    }
    set problems [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
    if {$::step_error ne ""} {
        lappend problems [expr {[string match "Error*" $::step_error] ? $::step_error : "Error: $::step_error"}]
    }
    foreach line $problems {
        puts "$label: $line"
    }
    return [llength $problems]
}

# ----------------------------------------------------------------------------
# Layout as integration reads it
# ----------------------------------------------------------------------------

puts "netlist     $::env(CHECK_NETLIST)"
puts "parasitics  $::env(CHECK_SPEF)"
puts "constraints $::env(CHECK_SDC)"
puts "corner      $::env(CHECK_CORNER)"

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)

if {[read_step parasitics [list read_spef $::env(CHECK_SPEF)]]} {
    lappend failures "the parasitics do not read cleanly"
}

# Drivers without a load (unused inputs, the tree's dummy loads) need no
# parasitics; any other unannotated driver means a netlist and SPEF apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
puts "unannotated drivers with loads  $unannotated"
if {$unannotated} {
    lappend failures "$unannotated loaded drivers have no parasitics"
}

if {[read_step constraints [list read_sdc $::env(CHECK_SDC)]]} {
    lappend failures "the constraints do not read cleanly"
}

# ----------------------------------------------------------------------------
# Clock at every register
# ----------------------------------------------------------------------------

# A register is clocked when its active edge, the one that its setup, hold,
# recovery and removal checks start from, arrives at its clock pin from a
# clock at both the early and the late side. The edge is taken from the
# Liberty arcs, once for each cell and clock pin.
proc active_edges {pin} {
    set edges {}
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
        set edge [$iterator next]
        if {[$edge role] ni {setup hold recovery removal}} continue
        foreach arc [$edge timing_arcs] {
            lappend edges [$arc from_edge_name]
        }
    }
    $iterator finish
    return [lsort -unique $edges]
}

set edge_of [dict create]
set registers 0
set unclocked {}
set undecided {}
set per_clock [dict create]
foreach pin [all_registers -clock_pins] {
    incr registers
    set cell [get_cells -of_objects $pin]
    set key "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
    if {![dict exists $edge_of $key]} {
        dict set edge_of $key [active_edges $pin]
    }
    set edges [dict get $edge_of $key]
    if {$edges eq ""} {
        lappend undecided [get_full_name $cell]
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set clocked [expr {[llength $clocks] > 0}]
    foreach edge $edges {
        if {[get_property $pin arrival_max_$edge] eq "-INF" || [get_property $pin arrival_min_$edge] eq "INF"} {
            set clocked 0
        }
    }
    if {$clocked} {
        dict incr per_clock [join $clocks " "]
    } else {
        lappend unclocked [get_full_name $cell]
    }
}

puts ""
puts "Registers by clock"
dict for {clocks count} $per_clock {
    puts [format "  %-24s %6d" $clocks $count]
}
puts [format "  %-24s %6d" unclocked [llength $unclocked]]
puts [format "  %-24s %6d" "no clock check" [llength $undecided]]
puts [format "  %-24s %6d" total $registers]

if {[llength $unclocked]} {
    set per_unit [dict create]
    foreach name $unclocked {
        dict incr per_unit [lindex [split $name .] 0]
    }
    puts ""
    puts "Unclocked registers by top-level unit"
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $per_unit]] {
        puts [format "  %-24s %6d" $unit $count]
    }
    puts "First unclocked registers"
    foreach name [lrange [lsort $unclocked] 0 9] {
        puts "  $name"
    }
    lappend failures "[llength $unclocked] of $registers registers have no clock at their clock pin"
}
if {[llength $undecided]} {
    lappend failures "[llength $undecided] registers have no timing check at their clock pin, so their edge is unknown"
}
if {$registers == 0} {
    lappend failures "no register found"
}

# ----------------------------------------------------------------------------
# Scan shift paths
# ----------------------------------------------------------------------------

# Every scan input must carry a setup and a hold check.
set scan_inputs [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == SI"]
set untimed 0
foreach pin $scan_inputs {
    if {[get_property $pin slack_max] eq "INF" || [get_property $pin slack_min] eq "INF"} {
        incr untimed
    }
}
puts ""
puts [format "scan inputs %d, untimed %d" [llength $scan_inputs] $untimed]
if {[llength $scan_inputs] == 0} {
    lappend failures "no scan input found"
}
if {$untimed} {
    lappend failures "$untimed of [llength $scan_inputs] scan inputs have no setup or hold check"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Slack is reported, not judged: sign-off times shift on the layout itself.
# A path end lives only until the next search, so its pins are kept by name.
proc worst {label delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        puts [format "%-18s none" $label]
        return ""
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts [format "%-18s %9.2f ps  %s (%s)" $label $slack $endpoint $clock]
    return [list $slack $startpoint $endpoint]
}

puts ""
set summary {}
set worst_paths [dict create]
foreach {label delay scope} {
    "worst setup"       max all
    "worst hold"        min all
    "scan link setup"   max scan
    "scan link hold"    min scan
} {
    set found [expr {$scope eq "scan" ? [worst $label $delay -to $scan_inputs] : [worst $label $delay]}]
    if {$found eq ""} {
        lappend failures "no $label path"
        continue
    }
    dict set worst_paths $label [list $delay {*}[lrange $found 1 2]]
    lappend summary [format "%s %+.2f ps" $label [lindex $found 0]]
}

foreach label {"worst setup" "worst hold" "scan link hold"} {
    if {![dict exists $worst_paths $label]} continue
    lassign [dict get $worst_paths $label] delay startpoint endpoint
    set from [expr {[llength [get_ports -quiet $startpoint]] ? [get_ports $startpoint] : [get_pins $startpoint]}]
    set to [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
    puts ""
    puts "[string toupper $label 0 0] path"
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -fields {slew cap input_pins} -digits 2
}

verdict $failures "$::env(CHECK_CORNER): $registers registers, every one clocked; [llength $scan_inputs] scan inputs timed; [join $summary {, }]"
