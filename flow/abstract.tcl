# ============================================================================
# abstract.tcl  LEF abstract of the routed block, with its notch open
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)
source scripts/layout_regions.tcl

# The kit's technology has no OVERLAP layer (its definition is commented
# out), so SIZE gives the bounding box, and the L shows as obstructions that
# leave the notch free for the HDMI transmitter's link layer on every layer.
set written $::env(STAGE_OUT).tmp
write_abstract_lef -bloat_occupied_layers $written

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
if {$notch_x0 eq ""} {
    error "abstract: no placement blockage holds the die's upper right corner"
}
set width  [$die xMax]
set height [$die yMax]
set outline [list [list 0 0 $width $notch_y0] [list 0 $notch_y0 $notch_x0 $height]]

set source [open $written r]
set lines [split [read $source] "\n"]
close $source
file delete $written

# ----------------------------------------------------------------------------
# Pin shapes by layer
# ----------------------------------------------------------------------------

proc to_units {value} {
    return [expr {round($value * $::units)}]
}

proc to_microns {value} {
    return [expr {$value / double($::units)}]
}

set pin ""
set layer ""
array set pin_shapes {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend pin_shapes($layer) [lmap value [list $x0 $y0 $x1 $y1] {to_units $value}]
    }
}

# ----------------------------------------------------------------------------
# Obstructions: the L, less a keep-out around each pin
# ----------------------------------------------------------------------------

# The area of the rectangles less the holes, cut into rectangles band by band
# of y; a band's rectangles grow upward while the next band has the same
# intervals.
proc subtract {rectangles holes} {
    set levels {}
    foreach box [concat $rectangles $holes] {
        lappend levels [lindex $box 1] [lindex $box 3]
    }
    set levels [lsort -integer -unique $levels]
    set result {}
    set open {}
    set open_y 0
    for {set index 0} {$index < [llength $levels] - 1} {incr index} {
        set low  [lindex $levels $index]
        set high [lindex $levels [expr {$index + 1}]]
        set intervals {}
        foreach box $rectangles {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} { lappend intervals [list $x0 $x1] }
        }
        set cuts {}
        foreach box $holes {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} { lappend cuts [list $x0 $x1] }
        }
        set cuts [lsort -integer -index 0 $cuts]
        set kept {}
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval left right
            foreach cut $cuts {
                lassign $cut cut_left cut_right
                if {$cut_right <= $left || $cut_left >= $right} continue
                if {$cut_left > $left} { lappend kept [list $left $cut_left] }
                set left [expr {max($left, $cut_right)}]
            }
            if {$left < $right} { lappend kept [list $left $right] }
        }
        if {$kept ne $open} {
            foreach interval $open {
                lappend result [list [lindex $interval 0] $open_y [lindex $interval 1] $low]
            }
            set open $kept
            set open_y $low
        }
    }
    foreach interval $open {
        lappend result [list [lindex $interval 0] $open_y [lindex $interval 1] [lindex $levels end]]
    }
    return $result
}

# A pin's keep-out reaches the layer's minimum spacing beyond the pin. Every
# other shape of the block lies at least that far from the pin, so the
# opening shows nothing but the pin, and a wire that meets the pin from
# outside the block keeps its spacing to the obstruction.
proc layer_obstruction {layer} {
    set spacing [[$::tech findLayer $layer] getSpacing]
    set holes {}
    if {[info exists ::pin_shapes($layer)]} {
        foreach box $::pin_shapes($layer) {
            lassign $box x0 y0 x1 y1
            lappend holes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                               [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
    }
    return [subtract $::outline $holes]
}

# ----------------------------------------------------------------------------
# Written abstract
# ----------------------------------------------------------------------------

set output [open $::env(STAGE_OUT) w]
puts $output "# [file tail $::env(STAGE_OUT)]  written by flow/abstract.tcl from the final layout of design commit $::env(DESIGN_COMMIT)"
set in_obstruction 0
set layers {}
set pin_openings 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        puts $output $line
        continue
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend layers $layer
        puts $output $line
        set object [$tech findLayer $layer]
        if {$object ne "NULL" && [$object getType] eq "ROUTING"} {
            set boxes [layer_obstruction $layer]
            if {[info exists pin_shapes($layer)]} { incr pin_openings [llength $pin_shapes($layer)] }
        } else {
            set boxes $outline
        }
        foreach box $boxes {
            puts $output "     RECT [join [lmap value $box {to_microns $value}]] ;"
        }
        continue
    }
    # The bloated abstract covers each layer with one rectangle of the die.
    if {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {[lmap value [list $x0 $y0 $x1 $y1] {to_units $value}] ne [list 0 0 $width $height]} {
            error "abstract: obstruction '[string trim $line]' is not the whole die"
        }
        continue
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    puts $output $line
}
close $output
if {![llength $layers]} {
    error "abstract: the written abstract holds no obstruction to replace"
}
puts "abstract: obstructions on [join $layers {, }] cut back to the L"
puts "abstract: notch x [to_microns $notch_x0] to [to_microns $notch_x1], y [to_microns $notch_y0] to [to_microns $notch_y1] um"
puts "abstract: $pin_openings pin shapes kept open in the obstructions"
