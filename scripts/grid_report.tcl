# ============================================================================
# grid_report.tcl  Strap share of M6 and M7 tracks beside the IR drop
# ============================================================================

# A track is taken where a minimum-width wire on it would come closer to a
# supply strap than the layer's spacing. The share is the taken length of
# the tracks over their whole length in the region: the L-shaped core, and
# each SRAM column. The IR drop per rail comes from sign-off's report.json,
# and a missing figure fails. Prints GRID PASS or GRID FAIL.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "GRID FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Rectangles as {xmin ymin xmax ymax} in database units
source [file join [file dirname [info script]] layout_regions.tcl]
if {![llength [notch_box]]} { fail "no placement blockage holds the die's upper right corner" }
set l_core [core_rectangles]
if {![llength $l_core]} { fail "the core polygon gives no area" }

# SRAMs whose x spans overlap stand in one column.
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set placed 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
        lassign [lindex $columns $index] x0 y0 x1 y1
        if {[lindex $rect 0] < $x1 && [lindex $rect 2] > $x0} {
            lset columns $index [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
                [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend columns $rect }
}
if {![llength $columns]} { fail "the database holds no SRAM" }
set columns [lsort -integer -index 0 $columns]

# ----------------------------------------------------------------------------
# Taken length per track
# ----------------------------------------------------------------------------

# Merged intervals, clipped to [low, high]
proc covered {intervals low high} {
    set total 0
    set reach $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        set start [expr {max($start, $reach)}]
        set end   [expr {min($end, $high)}]
        if {$end > $start} {
            incr total [expr {$end - $start}]
            set reach $end
        }
    }
    return $total
}

# {region {taken total}} for one layer
proc layer_share {layer_name regions} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { fail "$layer_name has no tracks" }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

    # Strap shapes of both rails, as {across_low across_high along_low along_high}
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
                } else {
                    lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    if {![llength $straps]} { fail "no supply strap on $layer_name" }

    set taken_on [dict create]
    foreach strap $straps {
        lassign $strap low high start end
        foreach track $tracks {
            if {$track > $low - $keep && $track < $high + $keep} {
                dict lappend taken_on $track [list $start $end]
            }
        }
    }

    set result {}
    foreach {name rects} $regions {
        set taken 0
        set total 0
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$horizontal} {
                set across_low $y0; set across_high $y1; set along_low $x0; set along_high $x1
            } else {
                set across_low $x0; set across_high $x1; set along_low $y0; set along_high $y1
            }
            foreach track $tracks {
                if {$track < $across_low || $track >= $across_high} continue
                incr total [expr {$along_high - $along_low}]
                if {[dict exists $taken_on $track]} {
                    incr taken [covered [dict get $taken_on $track] $along_low $along_high]
                }
            }
        }
        dict set result $name [list $taken $total]
    }
    return $result
}

set regions [list "core (L)" $l_core]
set index 0
foreach column $columns {
    lappend regions "SRAM column $index" [list $column]
    incr index
}

set lines {}
foreach layer_name {M6 M7} {
    dict for {name figures} [layer_share $layer_name $regions] {
        lassign $figures taken total
        if {$total == 0} { fail "$layer_name has no track in $name" }
        lappend lines [format "%-4s %-15s %6.2f%%" $layer_name $name [expr {100.0 * $taken / $total}]]
    }
}

# ----------------------------------------------------------------------------
# IR drop of sign-off
# ----------------------------------------------------------------------------

set report $::env(SIGNOFF_REPORT)
set reader {
import json, re, sys
report = json.load(open(sys.argv[1]))
items = report.get("checks", {}).get("ir", {}).get("items", [])
for item in items:
    if item["name"].startswith("drop/"):
        match = re.match(r"([-0-9.eE]+) %", item["text"])
        print(item["name"][5:], match.group(1) if match else "none", item["status"])
print("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct", "none"), report.get("verdict", "none"))
}
set drops {}
if {![file exists $report]} {
    lappend drops "IR drop: no sign-off report at $report"
} elseif {[catch {exec $::env(PYTHON_EXE) -c $reader $report} text]} {
    lappend drops "IR drop: $report could not be read ($text)"
} else {
    foreach line [split $text "\n"] {
        lassign $line name value status
        if {![string is double -strict $value]} {
            lappend drops "IR drop: no figure for $name in $report"
        } elseif {$name eq "ir_drop_pct"} {
            lappend lines [format "IR   %-15s %6.2f%%  (worst rail, sign-off run %s)" "drop" $value $status]
        } else {
            lappend lines [format "IR   %-15s %6.2f%%  (%s)" $name $value $status]
        }
    }
    if {[llength [split $text "\n"]] < 3} { lappend drops "IR drop: $report gives no drop per rail" }
}

puts "layer region          tracks taken by straps"
foreach line $lines { puts $line }
foreach line $drops { puts $line }
if {[llength $drops]} { fail "the IR drop beside the grid is missing" }
puts "GRID PASS"
