# ============================================================================
# floorplan.tcl  L-shaped outline, SRAM columns, pins and taps
# ============================================================================

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set report [open [stage_report floorplan.txt] w]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc note {text} {
    puts $text
    puts $::report $text
}

# Round up to a multiple of step, in um, against floating-point noise
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Size from the starting utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {abs($sram_area - $::env(SRAM_AREA_UM2)) > 1.0} {
    puts stderr "floorplan: SRAM area [format %.1f $sram_area] um2, expected $::env(SRAM_AREA_UM2)"
    exit 1
}

# The box is W by 2W. The core is the L inside it, inset by the margin m on
# the die's edges and by g from the notch, so that no rail or strap of the
# rows beside the notch reaches into it:
#   core(W) = (W - 2m)(2W - 2m) - (W/2 - m + g)(W - m + g)
# W follows from core(W) = (cells + SRAM) / utilization and is rounded up to
# 0.54 um, so that W/2 and W fall on the site and row grid. Since RTL freeze
# W is fixed (DIE_WIDTH_UM), and a netlist that starts more than two points
# over the target on that core, the floorplan check's band, stops here.
set utilization $::env(UTILIZATION)
set margin      $::env(CORE_MARGIN_UM)
set notch_gap   $::env(NOTCH_GAP_UM)
proc core_area {width} {
    set m $::margin
    set g $::notch_gap
    return [expr {($width - 2*$m) * (2*$width - 2*$m) - ($width/2.0 - $m + $g) * ($width - $m + $g)}]
}
set target_core [expr {($cell_area + $sram_area) / $utilization}]
set low  10.0
set high 1000.0
while {$high - $low > 1e-6} {
    set middle [expr {($low + $high) / 2.0}]
    if {[core_area $middle] < $target_core} { set low $middle } else { set high $middle }
}
set exact_width $high
set width  [snap_up $exact_width 0.54]
if {$::env(DIE_WIDTH_UM) ne ""} {
    set width $::env(DIE_WIDTH_UM)
    set frozen_start [expr {($cell_area + $sram_area) / [core_area $width]}]
    if {$frozen_start > $utilization + 0.02} {
        puts stderr "floorplan: the netlist starts at [format %.1f [expr {100.0 * $frozen_start}]]% on the frozen W = $width um, over [format %.0f [expr {100.0 * ($utilization + 0.02)}]]%"
        exit 1
    }
}
set height [expr {2.0 * $width}]
set half   [expr {$width / 2.0}]
set core   [core_area $width]

note "Standard cells of the scan netlist   [format %9.1f $cell_area] um2"
note "SRAM (5 x 256x128, 2 x 256x32)       [format %9.1f $sram_area] um2"
note "Utilization target                   [format %9.2f $utilization]"
note "L-shaped core needed                 [format %9.1f $target_core] um2"
note "Width solving core(W)                [format %9.2f $exact_width] um (m = $margin um, g = $notch_gap um)"
note "Width (frozen, or on the 0.54 um grid) [format %8.2f $width] um"
note "Die                                  [format %.2f $width] x [format %.2f $height] um"
note "L-shaped core                        [format %9.1f $core] um2"
note "Starting utilization                 [format %9.3f [expr {($cell_area + $sram_area) / $core}]]"

# ----------------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------------

set x1 $margin
set y1 $margin
set x2 [expr {$width - $margin}]
set y2 [expr {$height - $margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $width 0 $width $height 0 $height] \
    -core_area [list $x1 $y1 $x2 $y1 $x2 [expr {$width - $notch_gap}] [expr {$half - $notch_gap}] [expr {$width - $notch_gap}] [expr {$half - $notch_gap}] $y2 $x1 $y2]

# Routing tracks of M1 to M7, as the kit lays them
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# Signals on M2 to M7, clocks from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

# The notch is reserved for the HDMI transmitter's link layer: a hard
# placement blockage and an obstruction on every metal and cut layer.
set notch [list [expr {round($half * $dbu)}] [expr {round($width * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "V0"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}
note "Notch keep-out                       x [format %.2f $half] to [format %.2f $width], y [format %.2f $width] to [format %.2f $height] um"

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# SRAMs are found by master and by the hierarchy of their wrapper instance,
# then ordered by name within each kind.
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set object_buffers [find_macros fakeram_256x128 $::env(MACRO_OBJECT_PATTERN)]
set line_buffers   [find_macros fakeram_256x128 $::env(MACRO_LINE_PATTERN)]
set palettes       [find_macros fakeram7_256x32 $::env(MACRO_PALETTE_PATTERN)]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {[llength $object_buffers] != 2 || [llength $line_buffers] != 3 || [llength $palettes] != 2 || $macro_count != 7} {
    puts stderr "floorplan: found object buffers {$object_buffers}, line buffers {$line_buffers}, palettes {$palettes} of $macro_count SRAMs"
    exit 1
}
lassign $object_buffers OBUF0 OBUF1
lassign $line_buffers LBUF0 LBUF1 LBUF2
lassign $palettes PAL0 PAL1

set large_width  16.72
set large_height 84.0
set small_width  8.36
set small_height 42.0
set gap          $::env(MACRO_GAP_UM)
set column_gap   $::env(MACRO_COLUMN_GAP_UM)
set halo         $::env(MACRO_HALO_UM)

# Both columns face east: fakeram pins lie on the LEF's left edge, so each
# SRAM is mirrored about the y axis (MY) and stays upright.
set outer_x $x1
set inner_x [snap_up [expr {$outer_x + $large_width + $column_gap}] 0.054]
set inner_right [expr {$inner_x + $large_width}]

# The outer column needs 2 um at each end and between its three SRAMs. In
# a shorter box OBUF0 stands in the short arm beside the stream FIFO.
if {$height >= $::env(OUTER_COLUMN_MIN_UM)} {
    set outer_column [list $OBUF0 $OBUF1 $LBUF2]
    set short_arm {}
} else {
    set outer_column [list $OBUF1 $LBUF2]
    set short_arm [list $OBUF0]
    note "Box height [format %.2f $height] um is under $::env(OUTER_COLUMN_MIN_UM) um: OBUF0 ($OBUF0) moves to the short arm"
}
set inner_column [list $PAL0 $PAL1 $LBUF0 $LBUF1]

# Stack one column bottom-up on the row grid, with up to gap um between
# SRAMs and at both ends, less where the box is short.
proc stack_column {names x_left x_right} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [um [[[$::block findInst $name] getMaster] getHeight]]}]
    }
    set room [expr {$::y2 - $::y1 - $total}]
    set spacing [expr {min($::gap, $room / ([llength $names] + 1))}]
    if {$spacing < 0.54} {
        puts stderr "floorplan: column {$names} needs [format %.1f $total] um of [format %.1f [expr {$::y2 - $::y1}]]"
        exit 1
    }
    set y [expr {$::y1 + $spacing}]
    foreach name $names {
        set inst [$::block findInst $name]
        set master [$inst getMaster]
        # The SRAM pins are 24 nm M4 bars on a 288 nm pitch at the LEF's
        # left edge. Placed off the track grid, the router could not reach
        # them cleanly, so each SRAM stands where its pins are centred on M4
        # tracks (y on 48 nm, kept on the 270 nm rows: 2.16 um) and on M3
        # tracks (x: 9 nm plus a multiple of 36 nm).
        set y [snap_up $y 2.16]
        # East edges line up, so the narrow palettes' pins face the channel
        # too.
        set pin_centre [expr {ceil(($x_right - 0.012 - 0.009) / 0.036 - 1e-9) * 0.036 + 0.009}]
        set x [expr {round(($pin_centre + 0.012 - [um [$master getWidth]]) * 1000.0) / 1000.0}]
        place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
        $inst setPlacementStatus LOCKED
        note [format "%-36s %-16s x %7.2f y %7.2f MY" $name [$master getName] $x $y]
        set y [expr {$y + [um [$master getHeight]] + $spacing}]
    }
    return [expr {$y - $spacing}]
}
set outer_top [stack_column $outer_column $outer_x [expr {$outer_x + $large_width}]]
set inner_top [stack_column $inner_column $inner_x $inner_right]

# OBUF0 in the short arm stands at its right edge, facing west (R0) to the
# stream FIFO and the channel.
foreach name $short_arm {
    set inst [$block findInst $name]
    set x [expr {floor(($x2 - $large_width) / 0.054) * 0.054}]
    set y [snap_up [expr {$y1 + $gap}] 0.27]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
    note [format "%-36s %-16s x %7.2f y %7.2f R0" $name [[$inst getMaster] getName] $x $y]
}

# No cells between, beside or left of the columns: the gap and the pocket
# beside the palettes carry the outer column's pins.
set column_top [expr {max($outer_top, $inner_top) + $halo}]
set column_box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round(($inner_right + $halo) * $dbu)}] [expr {round(min($column_top, $y2) * $dbu)}]]
odb::dbBlockage_create $block {*}$column_box

# Rows under the blockages are cut away, so no tap or cell lands there.
proc cut_rows_under {box} {
    lassign $box bx1 by1 bx2 by2
    foreach row [$::block getRows] {
        set rect [$row getBBox]
        if {[$rect yMax] <= $by1 || [$rect yMin] >= $by2 || [$rect xMax] <= $bx1 || [$rect xMin] >= $bx2} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$rect yMin]
        set pieces {}
        if {[$rect xMin] < $bx1} { lappend pieces [list [$rect xMin] $bx1] }
        if {[$rect xMax] > $bx2} { lappend pieces [list $bx2 [$rect xMax]] }
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece from to
            set from [expr {$from + ($site_width - ($from % $site_width)) % $site_width}]
            set sites [expr {($to - $from) / $site_width}]
            if {$sites < 10} continue
            odb::dbRow_create $::block ${name}_$index $site $from $row_y $orient HORIZONTAL $sites $site_width
            incr index
        }
    }
}
cut_rows_under $column_box

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -unique -dictionary $names]
}

# Video enters and leaves on the left edge, on M6 over the SRAM columns,
# level with the blender and the video port registers at the channel's foot.
set video [port_names {vid_in_* vid_out_*}]

# The bottom edge holds, left to right, the object stream under the channel,
# then clocks, resets and test, then the registers and interrupt under the
# short arm.
set stream    [port_names {s_axis_*}]
set test      [port_names {clk_* rst_* test_mode scan_en scan_in* scan_out*}]
set registers [port_names {s_axil_* irq}]

set channel_left [expr {$inner_right + $halo + 1.0}]
set stream_right [expr {$half - 6.0}]
set test_right   [expr {$half + 10.0}]
set video_bottom [expr {$y1 + 8.0}]
set video_top    [expr {$y1 + 100.0}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $video_bottom $video_top] -pin_names $video
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $channel_left $stream_right] -pin_names $stream
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $stream_right $test_right] -pin_names $test
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $test_right [expr {$x2 - 2.0}]] -pin_names $registers

# The top and right edges border the notch in their upper halves; no pin
# goes on either.
place_pins -hor_layers M6 -ver_layers M5 \
    -exclude [format "top:0-%.2f" $width] \
    -exclude [format "right:0-%.2f" $height]

set placed_pins [llength [$block getBTerms]]
note "Pins                                 [llength $video] left, [expr {[llength $stream] + [llength $test] + [llength $registers]}] bottom, $placed_pins in all"
close $report

write_db $::env(STAGE_OUT)
