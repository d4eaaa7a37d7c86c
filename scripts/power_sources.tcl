# ============================================================================
# power_sources.tcl  Supply landing points on the M7 straps for IR analysis
# ============================================================================

# The SoC lands each rail on the block's M7 straps at points 50 um apart in
# both directions, none in the notch. The lattice starts half a pitch in
# from the die's lower left corner, and each point moves along x onto the
# nearest M7 strap of the rail that spans its y. Prints the lines of the
# [power] table for the sign-off configuration.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pitch [expr {50.0 * $units}]
set reach [expr {10.0 * $units}]
set layer [[ord::get_db_tech] findLayer M7]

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
    if {![llength $straps]} {
        puts stderr "power_sources: $rail has no M7 strap"
        exit 1
    }

    set points {}
    set missed 0
    for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {set x [expr {$x + $pitch}]} {
            if {[in_notch $x $y]} continue
            set best ""
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$y < $y0 || $y > $y1} continue
                set centre [expr {($x0 + $x1) / 2}]
                if {abs($centre - $x) <= $reach && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
                    set best $centre
                }
            }
            if {$best eq "" || [in_notch $best $y]} {
                incr missed
                continue
            }
            lappend points [format {["M7", %.3f, %.3f]} [expr {$best / $units}] [expr {$y / $units}]]
        }
    }
    if {$missed} {
        puts stderr "power_sources: $missed lattice points of $rail have no M7 strap within 10 um"
        exit 1
    }
    set lines($rail) $points
}

puts "\[power\]"
foreach rail {VDD VSS} {
    puts "sources.$rail = \[[join $lines($rail) {, }]\]"
}
