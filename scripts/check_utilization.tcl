# ============================================================================
# check_utilization.tcl  Utilization over the L-shaped core
# ============================================================================

# Cells, taps and SRAMs over the area of the L-shaped core polygon. Fill and
# decaps are left out, and no instance may overlap the notch. Prints UTIL
# PASS or UTIL FAIL.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "UTIL FAIL: $message"
    exit 1
}

source [file join [file dirname [info script]] layout_regions.tcl]
set notch [notch_box]
if {![llength $notch]} { fail "no placement blockage holds the die's upper right corner" }
set core [core_rectangles]
if {![llength $core]} { fail "the core polygon gives no area" }
set l_area [rectangle_area $core]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set used 0.0
set in_notch {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    if {[overlap $rect $notch] > 0} { lappend in_notch [$inst getName] }
}
if {[llength $in_notch]} {
    fail "[llength $in_notch] instances lie in the notch, first [lindex $in_notch 0]"
}

set um2 [expr {double($units) * $units}]
set share [expr {100.0 * $used / $l_area}]
puts [format "L-shaped core %.1f um2 in %d rectangles" [expr {$l_area / $um2}] [llength $core]]
puts [format "cells, taps and SRAMs %.1f um2, utilization over the L %.2f%%" [expr {$used / $um2}] $share]
if {[info exists ::env(UTIL_MAX_PCT)] && $::env(UTIL_MAX_PCT) ne "" && $share > $::env(UTIL_MAX_PCT)} {
    fail [format "%.2f%% is over %s%%" $share $::env(UTIL_MAX_PCT)]
}
puts [format "UTIL PASS: %.2f%% over the L" $share]
