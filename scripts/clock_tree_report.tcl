# ============================================================================
# clock_tree_report.tcl  Skew, insertion delay and clock-pin slew per clock
# ============================================================================

# One session for each mode and corner, with that corner's libraries only.
# Prints one line per clock and CLOCKS PASS or CLOCKS FAIL, and exits 1 when
# a pin of a tree is over the constraints' clock-path transition limit or
# when a figure cannot be measured.

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_${mode}.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]

# OpenSTA passes no edge through an ICG whose enable is held at 1, so in
# shift mode the registers behind a clock gate would have no arrival. The
# gates pass the clock in shift, and with scan_en left free they do so in
# the timer too; the tree's wires and cells are the same.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

proc fail {message} {
    puts "CLOCKS FAIL $::mode $::corner: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Clock-path transition limit of the constraints
# ----------------------------------------------------------------------------

# The constraints are read back as OpenSTA holds them, so a limit set from a
# variable or a loop is found as well.
set written [file join $::env(CHECK_DIR) ${mode}_${corner}_read.sdc]
write_sdc -no_timestamp $written
set limits {}
set channel [open $written r]
foreach line [split [read $channel] "\n"] {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> value]} {
        fail "unparsed limit line: $line"
    }
    foreach clock [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex [regexp -inline {get_clocks \{([^\}]*)\}} $line] 1]] {
        dict set limits $clock $value
    }
}
close $channel

# ----------------------------------------------------------------------------
# Pins of each tree
# ----------------------------------------------------------------------------

proc passes_clock {inst} {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} { return 1 }
    set cell [sta::find_liberty_cell [$master getName]]
    return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# From the clock port through buffers, inverters and clock gates, every pin
# on the way and every clock pin at the end of it
proc tree_pins {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
    set pins {}
    set sinks {}
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[passes_clock $inst] && [[$iterm getMTerm] getName] ni {ENA SE}} {
                lappend pins $name
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pins [$inst getName]/[[$output getMTerm] getName]
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[get_property [get_pins $name] is_register_clock] || [[$inst getMaster] isBlock]} {
                lappend pins $name
                lappend sinks $name
            }
        }
    }
    return [list $pins $sinks]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set over {}
set lines {}
set early_lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lassign [tree_pins $port] pins sinks
    if {![llength $sinks]} { fail "$name reaches no clock pin from port $port" }

    set latencies {}
    foreach sink $sinks {
        set value [get_property [get_pins $sink] arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} { fail "$name has no arrival at $sink" }
        lappend latencies $value
    }
    # The reset synchronizers' last stages are clocked ahead of their loads
    # on purpose (the tree stage hangs them above their leaves), so they are
    # listed on their own lines and left out of the register skew.
    set register_latencies {}
    set early {}
    foreach sink $sinks value $latencies {
        set sink_inst [[ord::get_db_block] findInst [file dirname $sink]]
        if {[[$sink_inst getMaster] isBlock]} continue
        if {[string match $::env(RESET_LAST_STAGES) [$sink_inst getName]]} {
            lappend early [list $sink $value]
        } else {
            lappend register_latencies $value
        }
    }
    set register_latencies [lsort -real $register_latencies]
    set register_skew [expr {[lindex $register_latencies end] - [lindex $register_latencies 0]}]
    foreach item $early {
        lassign $item sink value
        lappend early_lines [format "%-8s %-6s %-3s reset synchronizer last stage, out of the register skew: %s at %.1f ps, %.1f ps ahead of the earliest other register" \
            $name $mode $corner $sink $value [expr {[lindex $register_latencies 0] - $value}]]
    }
    set latencies [lsort -real $latencies]
    set earliest [lindex $latencies 0]
    set latest   [lindex $latencies end]
    set mean     [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

    set worst 0.0
    set worst_pin ""
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {![string is double -strict $slew]} { fail "$name has no slew at $pin" }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$limit ne "" && $slew > $limit} { lappend over [format "%s %s %.1f ps" $name $pin $slew] }
    }
    lappend lines [format "%-8s %-6s %-3s sinks %6d  pins %6d  insertion %6.1f %6.1f %6.1f ps  skew %6.1f ps, registers %6.1f ps  slew %6.1f ps at %s  limit %s" \
        $name $mode $corner [llength $sinks] [llength $pins] $earliest $mean $latest [expr {$latest - $earliest}] $register_skew \
        $worst $worst_pin [expr {$limit eq "" ? "none" : "$limit ps"}]]
}

puts "clock  mode   corner  (insertion: earliest, mean, latest late arrival of the rising edge)"
foreach line $lines { puts $line }
foreach line $early_lines { puts $line }
if {![dict size $limits]} {
    puts "note: the $mode constraints set no clock-path transition limit, so slews are reported only"
}
foreach item $over { puts "over limit: $item" }
if {[llength $over]} {
    fail "[llength $over] clock-tree pins over the clock-path transition limit"
}
puts "CLOCKS PASS $mode $corner"
