# ============================================================================
# layout_regions.tcl  Notch and L-shaped core of the loaded block
# ============================================================================

# The notch is the placement blockage that holds the die's upper right
# corner, as {xmin ymin xmax ymax} in database units; empty if there is none.
proc notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

# The core polygon cut into rectangles {xmin ymin xmax ymax}, one band of y
# at a time between the polygon's corners
proc core_rectangles {} {
    set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
    set corners {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [list [$point x] [$point y]]
    }
    set edges {}
    set count [llength $corners]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $corners $index] x0 y0
        lassign [lindex $corners [expr {($index + 1) % $count}]] x1 y1
        if {$x0 == $x1 && $y0 != $y1} { lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
    }
    set levels [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
    set rectangles {}
    for {set index 0} {$index < [llength $levels] - 1} {incr index} {
        set low  [lindex $levels $index]
        set high [lindex $levels [expr {$index + 1}]]
        set middle [expr {($low + $high) / 2.0}]
        set crossings [lsort -integer [lmap edge $edges {
            lassign $edge x y0 y1
            if {$y0 < $middle && $y1 > $middle} { set x } else { continue }
        }]]
        foreach {left right} $crossings {
            lappend rectangles [list $left $low $right $high]
        }
    }
    return $rectangles
}

proc rectangle_area {rectangles} {
    set area 0.0
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}
