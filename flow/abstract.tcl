# ============================================================================
# abstract.tcl  LEF abstract of the routed block, with its notch open
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)
source scripts/layout_regions.tcl

# Each used layer is covered over the whole die, then the cover is cut back
# to the L: the notch stays free for the HDMI transmitter's link layer on
# every layer. The kit's technology has no OVERLAP layer to draw the outline.
set written $::env(STAGE_OUT).tmp
write_abstract_lef -bloat_occupied_layers $written

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
if {$notch_x0 eq ""} {
    error "abstract: no placement blockage holds the die's upper right corner"
}
set width  [expr {[$die xMax] / $units}]
set height [expr {[$die yMax] / $units}]
set arm_x  [expr {$notch_x0 / $units}]
set arm_y  [expr {$notch_y0 / $units}]

set source [open $written r]
set lines [split [read $source] "\n"]
close $source
file delete $written

set output [open $::env(STAGE_OUT) w]
set cut 0
foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+([0-9.]+)\s+([0-9.]+)\s*;\s*$} $line -> indent x y]
        && abs($x - $width) < 0.001 && abs($y - $height) < 0.001} {
        puts $output "${indent}RECT 0 0 $width $arm_y ;"
        puts $output "${indent}RECT 0 $arm_y $arm_x $height ;"
        incr cut
        continue
    }
    puts $output $line
}
close $output
if {!$cut} {
    error "abstract: the abstract holds no obstruction over the whole die to cut back"
}
puts "abstract: $cut layer obstructions cut back to the L, notch x $arm_x to $width, y $arm_y to $height um"
