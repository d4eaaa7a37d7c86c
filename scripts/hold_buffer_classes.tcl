# ============================================================================
# hold_buffer_classes.tcl  Hold buffers of a routed layout by class
# ============================================================================

# The resizer names every hold buffer hold<N>, in the clock tree, global
# route and ECO stages alike, so the stage comes from the stage checkpoints
# and not from the name. Each buffer is classed by the worst hold path
# through it at the fast corner in the functional mode. Exits 1 when a
# buffer cannot be classed or an input is missing.

proc fail {message} {
    puts "HOLD FAIL: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_SPEF CHECK_LIBS CONSTRAINTS_DIR CHECK_TREE_ODB CHECK_GROUTE_ODB CHECK_ROUTED_ODB HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_LIBS) \
                  $::env(CHECK_TREE_ODB) $::env(CHECK_GROUTE_ODB) $::env(CHECK_ROUTED_ODB) \
                  [file join $::env(CONSTRAINTS_DIR) spu_func.sdc] [file join $::env(CONSTRAINTS_DIR) spu.sdc]] {
    if {![file readable $file]} { fail "cannot read $file" }
}

set hold_name {^hold[0-9]+$}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------

proc hold_names {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL"} { fail "$file holds no design" }
    set names [dict create]
    foreach inst [[$chip getBlock] getInsts] {
        if {[regexp $::hold_name [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    odb::dbDatabase_destroy $db
    return $names
}

# A buffer belongs to the first stage whose checkpoint holds its name.
set stages {Tree {Global route} Route ECO}
set stage_names [list [hold_names $::env(CHECK_TREE_ODB)] [hold_names $::env(CHECK_GROUTE_ODB)] \
                     [hold_names $::env(CHECK_ROUTED_ODB)]]

proc stage_of {name} {
    foreach stage [lrange $::stages 0 end-1] names $::stage_names {
        if {[dict exists $names $name]} { return $stage }
    }
    return ECO
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_func.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]

set block [ord::get_db_block]
set macros [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { dict set macros [$master getName] 1 }
    }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $hold_name $name]} continue
    set master [[$inst getMaster] getName]
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || ![$cell is_buffer]} { fail "$name is named as a hold buffer, but its master $master is no buffer" }
    lappend buffers $name
    dict incr masters $master
}
if {![llength $buffers]} { fail "no instance named hold<N> in $::env(CHECK_ODB)" }

# ----------------------------------------------------------------------------
# Clock gates above a register
# ----------------------------------------------------------------------------

# The clock gate nearest above a clock pin, through buffers and inverters:
# an ICG instance, or "none" for a branch straight from the clock port. Any
# other driver on the way counts as a gate of its own.
set gate_cache [dict create]
proc gate_above {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set key [get_full_name $net]
    if {[dict exists $::gate_cache $key]} { return [dict get $::gate_cache $key] }
    set gate ""
    if {[llength [get_ports -quiet -of_objects $net]]} {
        set gate none
    } else {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
            set cell [get_cells -of_objects $driver]
            set lib_cell [sta::find_liberty_cell [get_property $cell ref_name]]
            set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
            if {[get_property $driver lib_pin_name] eq "GCLK"} {
                set gate [get_full_name $cell]
            } elseif {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter]) && [llength $input] == 1} {
                set gate [gate_above $input]
            } else {
                set gate [get_full_name $cell]
            }
        }
    }
    dict set ::gate_cache $key $gate
    return $gate
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set classes {{SRAM input} {scan link} {gated/free branch} {clk_pix/clk_axil crossing} other}

proc is_port {pin} {
    return [llength [get_ports -quiet [get_full_name $pin]]]
}

proc endpoint_kind {pin} {
    if {[is_port $pin]} { return "output port" }
    set cell [get_cells -of_objects $pin]
    set lib_pin [get_property $pin lib_pin_name]
    if {[dict exists $::macros [get_property $cell ref_name]]} { return "SRAM [regsub {\[.*} $lib_pin {}]" }
    return $lib_pin
}

# One class for a launch and a capture: the pins that start and end the
# path, and their clocks ("" when unclocked).
proc classify {start launch end capture} {
    set kind [endpoint_kind $end]
    if {[string match "SRAM *" $kind]} { return [list {SRAM input} $kind] }
    if {$kind eq "SI"} { return [list {scan link} $kind] }
    if {$launch ne "" && $launch eq $capture && ![is_port $start] && ![is_port $end]} {
        set launch_gate  [gate_above [clock_pin_of [get_cells -of_objects $start]]]
        set capture_gate [gate_above [clock_pin_of [get_cells -of_objects $end]]]
        if {$launch_gate ne "" && $capture_gate ne "" && $launch_gate ne $capture_gate} {
            return [list {gated/free branch} $kind]
        }
    }
    if {[lsort [list $launch $capture]] eq {clk_axil clk_pix}} { return [list {clk_pix/clk_axil crossing} $kind] }
    return [list other $kind]
}

proc clock_name {clock} {
    return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
}

proc start_label {pin clock} {
    if {![is_port $pin]} { return [expr {$clock eq "" ? "none" : $clock}] }
    return "[expr {$clock eq "" ? [get_full_name $pin] : $clock}] (input)"
}

# The worst hold path through the buffer decides. A buffer on a path that
# the functional mode does not time (the reset pins' hold, cut there) is
# classed by the registers, SRAMs and ports that its fanout and fanin reach
# through enabled arcs; the first class in the order above that any pair
# gives is taken.
set class_of [dict create]
set detail [dict create]
set unclassed {}
set untimed 0
foreach name $buffers {
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
    set result ""
    if {$path ne ""} {
        set start   [get_property $path startpoint]
        set end     [get_property $path endpoint]
        set launch  [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        lassign [classify $start $launch $end $capture] class kind
        set result [list $class [start_label $start $launch] [expr {$capture eq "" ? "none" : $capture}] $kind timed]
    } else {
        set ends {}
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
            if {[is_port $pin] || [clock_pin_of [get_cells -of_objects $pin]] ne ""} {
                lappend ends $pin
            }
        }
        set starts {}
        foreach pin [get_fanin -to $input -startpoints_only -flat] {
            if {[is_port $pin] || [clock_pin_of [get_cells -of_objects $pin]] ne ""} {
                lappend starts $pin
            }
        }
        set best ""
        foreach start $starts {
            foreach end $ends {
                set launch  [expr {[is_port $start] ? "" : [clock_name [lindex [get_property [clock_pin_of [get_cells -of_objects $start]] clocks] 0]]}]
                set capture [expr {[is_port $end] ? "" : [clock_name [lindex [get_property [clock_pin_of [get_cells -of_objects $end]] clocks] 0]]}]
                lassign [classify $start $launch $end $capture] class kind
                set rank [lsearch -exact $classes $class]
                if {$best eq "" || $rank < [lindex $best 0]} {
                    set best [list $rank $class [start_label $start $launch] [expr {$capture eq "" ? "none" : $capture}] $kind]
                }
            }
        }
        if {$best ne ""} {
            set result [concat [lrange $best 1 end] {{not timed}}]
            incr untimed
        }
    }
    if {$result eq ""} {
        lappend unclassed $name
        continue
    }
    dict set class_of $name [lindex $result 0]
    dict incr detail $result
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# A reStructuredText simple table from a header row and data rows
proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set counts [dict create]
foreach class $classes {
    foreach stage $stages { dict set counts $class $stage 0 }
}
set stage_numbers [dict create]
dict for {name class} $class_of {
    set stage [stage_of $name]
    dict set counts $class $stage [expr {[dict get $counts $class $stage] + 1}]
    dict lappend stage_numbers $stage [string range $name 4 end]
}

set rows {}
set total 0
foreach class $classes {
    set row [list $class]
    set sum 0
    foreach stage $stages {
        lappend row [dict get $counts $class $stage]
        incr sum [dict get $counts $class $stage]
    }
    lappend rows [concat $row $sum]
    incr total $sum
}
set totals [list Total]
foreach stage $stages {
    lappend totals [tcl::mathop::+ 0 {*}[lmap class $classes {dict get $counts $class $stage}]]
}
lappend rows [concat $totals $total]

set report {}
lappend report "Hold buffers of [file tail $::env(CHECK_ODB)] by class and by the stage that added them" ""
lappend report [table [concat Class $stages Total] $rows] ""

set rows {}
foreach stage $stages {
    if {![dict exists $stage_numbers $stage]} continue
    set numbers [lsort -integer [dict get $stage_numbers $stage]]
    lappend rows [list $stage [llength $numbers] "hold[lindex $numbers 0] to hold[lindex $numbers end]"]
}
lappend report "Names by stage" ""
lappend report [table {Stage Buffers Names} $rows] ""

set rows {}
foreach class $classes {
    foreach key [lsort [dict keys $detail]] {
        if {[lindex $key 0] ne $class} continue
        lappend rows [concat $key [dict get $detail $key]]
    }
}
lappend report "Paths served, from the worst hold path through each buffer (FF, func)" ""
lappend report [table {Class Launch Capture Endpoint {Hold path} Buffers} $rows] ""

set rows {}
dict for {master count} $masters { lappend rows [list $master $count] }
lappend report "Masters" ""
lappend report [table {Master Buffers} $rows]

set text [join $report "\n"]
file mkdir [file dirname $::env(HOLD_REPORT)]
set channel [open $::env(HOLD_REPORT) w]
puts $channel $text
close $channel
puts $text
puts ""
puts "note: $untimed buffers sit on paths that the functional mode does not time and were classed by their fanout"
puts "note: clock-tree delay stages (clkdelay_*) and SRAM clock copies (clkbuf_sram_*) are on clock paths and are not counted"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $unclassed]} {
    puts "unclassified: [lrange $unclassed 0 19][expr {[llength $unclassed] > 20 ? " ..." : ""}]"
    fail "[llength $unclassed] of [llength $buffers] hold buffers serve no path that could be classed"
}
if {$total != [llength $buffers] || [dict size $class_of] != [llength $buffers]} {
    fail "the classes hold $total buffers, the layout [llength $buffers]"
}
puts "HOLD PASS: [llength $buffers] hold buffers, each in one class, report $::env(HOLD_REPORT)"
