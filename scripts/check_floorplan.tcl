# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB naming the
# database and the flow settings in the environment (make check-floorplan).
# Prints one line for each check, then FLOORPLAN PASS or FLOORPLAN FAIL.

set odb_path $::env(CHECK_ODB)
if {![file exists $odb_path]} {
    puts "FLOORPLAN FAIL: $odb_path does not exist"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]

# A database from global placement is legalized in this session only (it is
# not written back), so that cells, rows and rails are judged where detailed
# placement will put them.
if {[info exists ::env(FLOORPLAN_LEGALIZE)] && $::env(FLOORPLAN_LEGALIZE) eq "1"} {
    set_thread_count $::env(THREADS)
    detailed_placement
    puts "note legalized in this session, as detailed placement would"
}
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set width  [$die dx]
set height [$die dy]
set half   [expr {$width / 2}]
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && $height == 2 * $width}]
result outline $outline_ok [format "die %.2f x %.2f um" [um $width] [um $height]]

# The notch is the upper-right quarter of the box.
set notch [list $half $width $width $height]
lassign $notch nx1 ny1 nx2 ny2

# ----------------------------------------------------------------------------
# Utilization over the L-shaped core
# ----------------------------------------------------------------------------

# The L-shaped core is the box inset by the flow's margin on the die's edges
# and by its gap from the notch. Every row must lie inside it.
set margin    [expr {round($::env(CORE_MARGIN_UM) * $dbu)}]
set notch_gap [expr {round($::env(NOTCH_GAP_UM) * $dbu)}]
set core_area [expr {[um [expr {$width - 2*$margin}]] * [um [expr {$height - 2*$margin}]] - [um [expr {$half - $margin + $notch_gap}]] * [um [expr {$width - $margin + $notch_gap}]]}]
set outside {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set upper [expr {[$box yMax] > $width - $notch_gap}]
    set right_limit [expr {$upper ? $half - $notch_gap : $width - $margin}]
    if {[$box xMin] < $margin || [$box yMin] < $margin || [$box yMax] > $height - $margin || [$box xMax] > $right_limit} {
        lappend outside [$row getName]
    }
}
result core [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "rows outside the L: [lrange $outside 0 4]" : "every row inside the L-shaped core"}]

# Buffers that the repairs add carry OpenROAD's generated names. Leaving
# them and the taps out gives the netlist's own share, the starting figure.
set cell_area 0.0
set netlist_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    if {[regexp {^(input|output|wire|split|rebuffer|max_length|load_slew|fanout|hold|clone|place)[0-9]+$} [$inst getName]]} continue
    set netlist_area [expr {$netlist_area + $area}]
}
set target $::env(UTILIZATION)
set start [expr {($netlist_area + $macro_area) / $core_area}]
set now   [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($start - $target) <= 0.02 && $now <= 0.75}] \
    [format "netlist %.3f (target %.2f), with repairs and taps %.3f, L-shaped core %.1f um2" $start $target $now $core_area]

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

set found {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} { lappend found "cell [$inst getName]" }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} { lappend found "row [$row getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch]} { lappend found "[$net getName] strap on [[$box getTechLayer] getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$notch]} { lappend found "pin [$bterm getName]" }
        }
    }
}

# Signal wiring, read back from a DEF: any routed point inside the notch
set def_path [file join [file dirname $odb_path] check_floorplan.def]
write_def $def_path
set channel [open $def_path r]
set section ""
set wired 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*NETS\s+\d+} $line]} { set section NETS }
    if {[regexp {^\s*END\s+NETS} $line]} { set section "" }
    if {$section ne "NETS"} continue
    if {![regexp {(ROUTED|NEW)\s+(\S+)(.*)} $line -> kind layer rest]} continue
    incr wired
    set x ""
    set y ""
    foreach {match px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {$x > $nx1 && $x < $nx2 && $y > $ny1 && $y < $ny2} {
            lappend found "wire on $layer at ([um $x], [um $y])"
            break
        }
    }
}
close $channel
file delete $def_path

# The keep-out itself: a hard placement blockage and an obstruction on each
# metal layer, each covering the whole notch
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $nx1 && [$box yMin] <= $ny1 && [$box xMax] >= $nx2 && [$box yMax] >= $ny2} { set blocked 1 }
}
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $nx1 && [$box yMin] <= $ny1 && [$box xMax] >= $nx2 && [$box yMax] >= $ny2} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set uncovered {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} { lappend uncovered [$layer getName] }
}
if {!$blocked} { lappend found "no hard placement blockage over the notch" }
if {[llength $uncovered]} { lappend found "no obstruction over the notch on [join $uncovered {, }]" }
result notch [expr {[llength $found] == 0}] \
    [expr {[llength $found] ? [join [lrange $found 0 4] "; "] : "no cell, row, strap, pin or wire in it ($wired routed segments read)"}]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc edge_of {box} {
    if {[$box xMin] <= [$::die xMin]} { return left }
    if {[$box yMin] <= [$::die yMin]} { return bottom }
    if {[$box xMax] >= [$::die xMax]} { return right }
    if {[$box yMax] >= [$::die yMax]} { return top }
    return inside
}

# The SRAM columns' east edge: bottom pins lie east of it, under the channel
# and the short arm.
set column_east 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $half} { set column_east [expr {max($column_east, [$box xMax])}] }
}

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [expr {[string match vid_* $name] ? "left" : "bottom"}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend wrong "$name unplaced"
        continue
    }
    foreach box $boxes {
        set edge [edge_of $box]
        set layer [[$box getTechLayer] getName]
        if {$edge ne $side} {
            lappend wrong "$name on $edge"
        } elseif {$side eq "bottom" && [$box xMin] < $column_east} {
            lappend wrong "$name under the SRAM columns"
        } elseif {$layer ni {M2 M3 M4 M5 M6 M7}} {
            lappend wrong "$name on $layer"
        }
    }
}
result pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "video on the left, every other port on the bottom east of the SRAMs, none on the notch edges"}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set bad {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { lappend bad "$name is $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name leaves the die"
    }
    if {[overlaps $box {*}$notch]} { lappend bad "$name is in the notch" }
    # Pins centred on tracks: the pin bars (24 nm, on the SRAM's west edge
    # before mirroring) on an M3 track in x, and the origin on the 2.16 um
    # grid of M4 tracks and rows in y.
    set pin_edge [expr {$orient eq "MY" ? [$box xMax] - 12 : [$box xMin] + 12}]
    if {$pin_edge % 36 != 9} { lappend bad "$name has its pins off the M3 tracks" }
    if {[$box yMin] % 2160 != 0} { lappend bad "$name is off the 2.16 um grid of M4 tracks and rows" }
    # Pins face the logic: east in the columns (MY), west in the short arm (R0).
    if {([$box xMin] < $half) != ($orient eq "MY")} { lappend bad "$name faces away from the logic" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        if {[overlaps $a [[[lindex $macros $j] getBBox] xMin] [[[lindex $macros $j] getBBox] yMin] [[[lindex $macros $j] getBBox] xMax] [[[lindex $macros $j] getBBox] yMax]]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 7} { lappend bad "[llength $macros] SRAMs, not 7" }
result macros [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "7 SRAMs upright (R0 or MY), placed, inside the die, apart, facing the logic"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
result supplies [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] supply pins open, first [lindex $open 0]" : "every supply pin on VDD or VSS"}]

# Each supply net joins every instance to its pins through the grid.
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    result "grid $net" [expr {!$failed}] [expr {$failed ? $message : "check_power_grid clean"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are traced in the netlist from each scan_in port, through SI and QN
# and any buffers, to a scan_out port.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set inst [$candidate getInst]
            foreach input {CLK A} {
                set term [$inst findITerm $input]
                if {$term ne "NULL"} { set next [$term getNet] }
            }
        }
        set net $next
    }
    return ""
}

# The next scan flop or scan-out port after a net, looking through buffers
# that repair may have put on the way; functional loads are passed over.
proc next_in_chain {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    if {$depth > 8} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [next_in_chain $output [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set chain_faults {}
set chain_lines {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set length 0
    set domains {}
    set last ""
    set end ""
    set guard 0
    while {[incr guard] < 100000} {
        set step [next_in_chain $net]
        if {![llength $step]} break
        lassign $step kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        incr length
        set last $object
        lappend domains [clock_port_of [$object findITerm CLK]]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0} continue
    incr chained $length
    set domains [lsort -unique $domains]
    lappend chain_lines "scan_in\[$index\] $length [join $domains ,]"
    if {$end ne "scan_out\[$index\]"} { lappend chain_faults "scan_in\[$index\] ends at '$end'" }
    if {$length > $::env(SCAN_MAX_CHAIN)} { lappend chain_faults "scan_in\[$index\] holds $length flops" }
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk_pix clk_axil clk_fab}} { lappend chain_faults "scan_in\[$index\] spans {$domains}" }
    if {[string match $::env(SCAN_SYNC_PATTERN) [$last getName]]} { lappend chain_faults "scan_in\[$index\] ends on [$last getName]" }
}
if {$chained == 0} {
    result scan 1 "not stitched yet: $scan_flops scan flops, no chain (checked once stitched)"
} else {
    if {$chained != $scan_flops} { lappend chain_faults "$chained of $scan_flops scan flops in chains" }
    result scan [expr {[llength $chain_faults] == 0}] \
        [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "[llength $chain_lines] chains, $chained flops, each within one domain and at most $::env(SCAN_MAX_CHAIN)"}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set top_layer [$layer getName] }
}
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
set layer_names {}
foreach level [list $min_layer $max_layer] {
    set layer [$tech findRoutingLayer $level]
    lappend layer_names [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}
result layers [expr {$top_layer eq "M7" && ($layer_names eq {M2 M7} || $layer_names eq {unset unset})}] \
    "technology ends at $top_layer; signal layers [join $layer_names { to }]"

if {$failures} {
    puts "FLOORPLAN FAIL: $failures checks failed on $odb_path"
    exit 1
}
puts "FLOORPLAN PASS: $odb_path"
