# ============================================================================
# 014-fanout-tree-trial.tcl  The buffer-tree trial of record 014, as it ran
# ============================================================================
# Not part of the flow. For the trial it was copied to flow/fanout_tree.tcl
# and sourced by flow/resize.tcl just ahead of repair_design, and make
# groute ran every stage from synthesis to global route at the sources of
# f7165b4 with that change; its global placement equalled run 014's.
# Record 014, section A trial that was not adopted, gives its figures.

# Sourced by resize.tcl after global placement, ahead of the electrical
# repair. repair_design buffers a net along its Steiner tree, and on a net
# with a thousand loads spread over the die that gives a chain: in run 014
# the pixel reset passed 13 buffers and four wires of 76 to 136 ps each, 896
# ps from u_pix_reset.stage2 to the line buffer's held-word registers, of a
# 930 ps period. Each data net with more than fanout_minimum loads gets
# instead a tree built by bisection: the loads are split at the median of
# the longer side of their bounding box until no group has more than
# fanout_maximum, each group gets a buffer at its centre, and the buffers
# are grouped the same way until the driver drives no more than
# fanout_maximum of them. The paths then pass about log(loads) /
# log(fanout_maximum) buffers, each over a compact group. The repair that
# follows sizes the buffers and mends slew on the longer upper wires.
#
# Clock nets are left to the clock-tree stage: a net driven by a port or by
# a clock gate, or one with a clock pin among its loads, gets no tree.

proc fanout_tree_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most max items, each item {iterm x y}
proc fanout_tree_split {items max} {
    if {[llength $items] <= $max} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $max] \
                   [fanout_tree_split [lrange $sorted $half end] $max]]
}

proc fanout_tree_eligible {net minimum} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return 0 }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 0 }
            incr loads
        }
    }
    if {$driver eq "" || $loads <= $minimum} { return 0 }
    if {[[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} { return 0 }
    return 1
}

proc fanout_tree {net max leaf_master upper_master prefix} {
    set block [ord::get_db_block]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend items [list $iterm {*}[fanout_tree_center $iterm]]
    }
    set level 0
    set buffers 0
    while {[llength $items] > $max} {
        set master [expr {$level == 0 ? $leaf_master : $upper_master}]
        set width  [$master getWidth]
        set height [$master getHeight]
        set next {}
        foreach group [fanout_tree_split $items $max] {
            set name ${prefix}_${level}_$buffers
            incr buffers
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item iterm x y
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            [$buffer findITerm Y] connect $output
            $input connect $net
            lappend next [list $input $x $y]
        }
        set items $next
        incr level
    }
    return [list $buffers $level]
}

# Nets over 200 loads get a tree, of at most 16 loads a buffer: a BUFx4f
# drives 16 inputs in one group within the slew limit at SS.
set fanout_minimum 200
set fanout_maximum 16
set leaf_master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set fanout_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[fanout_tree_eligible $net $fanout_minimum]} { lappend fanout_nets $net }
}
set fanout_index 0
foreach net $fanout_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [fanout_tree $net $fanout_maximum $leaf_master $upper_master fanout_$fanout_index] buffers levels
    puts "fanout_tree: net [$net getName], $loads loads, $buffers buffers in $levels levels"
    incr fanout_index
}
puts "fanout_tree: [llength $fanout_nets] nets over $fanout_minimum loads"
