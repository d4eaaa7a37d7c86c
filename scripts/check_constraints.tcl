# ============================================================================
# check_constraints.tcl  Unconstrained endpoints and setup checks in one mode
# ============================================================================
#
# openroad -exit scripts/check_constraints.tcl, with CHECK_ODB and MODE set
# and the flow's environment (make check-constraints). The make target also
# fails the run on any STA warning of an object that matched nothing.
# Prints CONSTRAINTS PASS or CONSTRAINTS FAIL.

read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/common.tcl
read_mode_constraints $::env(MODE)
set mode $::env(MODE)
set failures 0

proc result {name ok text} {
    puts [format "%-4s %-5s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $::mode $name $text]
    if {!$ok} { incr ::failures }
}

# check_setup lists each finding under a heading line; the names follow it.
proc setup_findings {args} {
    set file [file join $::env(FLOW_REPORTS) check_setup_$::mode.txt]
    check_setup -verbose {*}$args > $file
    set channel [open $file r]
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+(\S+)} $line -> name]} { lappend names $name }
    }
    close $channel
    return $names
}

# The resets carry a maximum delay instead of an input delay.
set asynchronous {rst_pix_n rst_axil_n rst_fab_n}

set missing {}
foreach name [setup_findings -no_input_delay] {
    if {$name ni $asynchronous || $mode ne "func"} { lappend missing $name }
}
result input_delays [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "[llength $missing] inputs without one: [lrange $missing 0 4]" : ($mode eq "func" ? "every input but the asynchronous resets" : "every input")}]

set missing [setup_findings -no_output_delay]
result output_delays [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "[llength $missing] outputs without one: [lrange $missing 0 4]" : "every output"}]

foreach {check flag} {clocks -no_clock multiple_clocks -multiple_clock loops -loops generated_clocks -generated_clocks} {
    set found [setup_findings $flag]
    result $check [expr {[llength $found] == 0}] [expr {[llength $found] ? "[llength $found]: [lrange $found 0 4]" : "none"}]
}

# Unconstrained endpoints. In shift mode OpenSTA passes no clock edge through
# an ICG whose SE is held at 1, so registers behind clock gates and the scan
# paths that they launch read as unclocked; sign-off times them. Those, and
# only those, are set aside here, each traced to its gate.
proc behind_clock_gate {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $pin] != 1} { return 0 }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]]} { return 0 }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return 0 }
        set gate [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $gate ref_name]]} { return 1 }
        set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == A"]
        if {[llength $pin] != 1} { return 0 }
    }
    return 0
}

set unconstrained [setup_findings -unconstrained_endpoints]
set kept {}
set gated 0
foreach name $unconstrained {
    set explained 0
    if {$mode eq "shift"} {
        set object [get_ports -quiet $name]
        set cells {}
        if {![llength $object]} {
            set object [get_pins -quiet $name]
            if {[llength $object]} { set cells [get_cells -of_objects $object] }
        }
        if {[llength $object]} {
            lappend cells {*}[get_fanin -to $object -startpoints_only -only_cells -flat]
            foreach cell $cells {
                if {[behind_clock_gate $cell]} { set explained 1 }
            }
        }
    }
    if {$explained} { incr gated } else { lappend kept $name }
}
result unconstrained [expr {[llength $kept] == 0}] \
    [expr {[llength $kept] ? "[llength $kept] endpoints: [lrange $kept 0 4]" : "none ([expr {$gated ? "$gated behind clock gates in shift, timed by sign-off" : "all endpoints constrained"}])"}]

if {$failures} {
    puts "CONSTRAINTS FAIL: $failures checks in $mode mode"
    exit 1
}
puts "CONSTRAINTS PASS: $mode mode"
