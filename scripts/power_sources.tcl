# ============================================================================
# power_sources.tcl  Supply landing points on the M7 straps for IR analysis
# ============================================================================

# The SoC lands each rail on the block's M7 straps at points 50 um apart in
# both directions, none in the notch. The lattice starts 25 um in from the
# die's lower left corner, and each point moves along x onto the nearest M7
# strap of the rail that spans its y. Prints the lines of the [power] table
# for the sign-off configuration.
#
# POWER_PITCH_UM sets another lattice pitch from the same origin, and
# POWER_FEED=edge lands the rails at the block's outer edges instead: the
# lower end of every strap, the upper end of every strap that reaches the
# top of the long arm, and a point every strap pitch along the leftmost
# strap of each rail. The right edge of the short arm and the notch edges
# are not fed. POWER_OUT writes the table as a configuration fragment.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set feed  [expr {[info exists ::env(POWER_FEED)] ? $::env(POWER_FEED) : "lattice"}]
set pitch_um [expr {[info exists ::env(POWER_PITCH_UM)] ? $::env(POWER_PITCH_UM) : 50}]
if {$feed ni {lattice edge}} {
    puts stderr "power_sources: POWER_FEED must be lattice or edge, not $feed"
    exit 1
}
set pitch  [expr {$pitch_um * $units}]
set origin [expr {25.0 * $units}]
set reach  [expr {10.0 * $units}]
set layer  [[ord::get_db_tech] findLayer M7]

set die [$block getDieArea]
source [file join [file dirname [info script]] layout_regions.tcl]
set notch [notch_box]
if {![llength $notch]} {
    puts stderr "power_sources: no placement blockage holds the die's upper right corner"
    exit 1
}
proc in_notch {x y} {
    lassign $::notch x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc point {x y} {
    return [format {["M7", %.3f, %.3f]} [expr {$x / $::units}] [expr {$y / $::units}]]
}

# Lattice points, each on the nearest strap within reach
proc lattice_points {rail straps} {
    set points {}
    set missed 0
    for {set y [expr {[$::die yMin] + $::origin}]} {$y < [$::die yMax]} {set y [expr {$y + $::pitch}]} {
        for {set x [expr {[$::die xMin] + $::origin}]} {$x < [$::die xMax]} {set x [expr {$x + $::pitch}]} {
            if {[in_notch $x $y]} continue
            set best ""
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$y < $y0 || $y > $y1} continue
                set centre [expr {($x0 + $x1) / 2}]
                if {abs($centre - $x) <= $::reach && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
                    set best $centre
                }
            }
            if {$best eq "" || [in_notch $best $y]} {
                incr missed
                continue
            }
            lappend points [point $best $y]
        }
    }
    if {$missed} {
        puts stderr "power_sources: $missed lattice points of $rail have no M7 strap within 10 um"
        exit 1
    }
    return $points
}

proc strap_pitch {straps} {
    set centres [lsort -integer [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 2]) / 2}}]]
    return [expr {[lindex $centres 1] - [lindex $centres 0]}]
}

# Edge points, each half a strap width in from the strap's end so that the
# source square lies on the strap
proc edge_points {rail straps} {
    set points {}
    set left [lindex [lsort -integer -index 0 $straps] 0]
    lassign $left x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set half   [expr {($x1 - $x0) / 2}]
    set spacing [strap_pitch $straps]
    for {set y [expr {$y0 + $half + $spacing}]} {$y < $y1 - $half - $spacing / 2} {set y [expr {$y + $spacing}]} {
        lappend points [point $centre $y]
    }
    set top 0
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        set half   [expr {($x1 - $x0) / 2}]
        if {$y0 - [$::die yMin] <= $::reach} {
            lappend points [point $centre [expr {$y0 + $half}]]
        }
        if {[$::die yMax] - $y1 <= $::reach && ![in_notch $centre $y1]} {
            lappend points [point $centre [expr {$y1 - $half}]]
            incr top
        }
    }
    if {!$top} {
        puts stderr "power_sources: no M7 strap of $rail reaches the top of the long arm"
        exit 1
    }
    return $points
}

foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        puts stderr "power_sources: no net $rail"
        exit 1
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps] < 2} {
        puts stderr "power_sources: $rail has fewer than two M7 straps"
        exit 1
    }
    set lines($rail) [${feed}_points $rail $straps]
}

set table [list "\[power\]"]
foreach rail {VDD VSS} {
    lappend table "sources.$rail = \[[join $lines($rail) {, }]\]"
}

if {![info exists ::env(POWER_OUT)]} {
    puts [join $table "\n"]
    exit 0
}
set name [file tail $::env(POWER_OUT)]
set what [expr {$feed eq "edge" ? "the edge feed" : "a $pitch_um um lattice"}]
set settings [expr {$feed eq "edge" ? "POWER_FEED=edge" : "POWER_PITCH_UM=$pitch_um"}]
set rule [string repeat = 76]
set stream [open $::env(POWER_OUT) w]
puts $stream "# $rule\n# $name  IR landing points of $what\n# $rule\n"
puts $stream "# Generated by scripts/power_sources.tcl ($settings) from"
puts $stream "# [file tail $::env(CHECK_ODB)], [llength $lines(VDD)] points on VDD and [llength $lines(VSS)] on VSS.\n"
puts $stream [join $table "\n"]
close $stream
