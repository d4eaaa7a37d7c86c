# ============================================================================
# eco1_place_route.tcl  ECO 1 patch placed and routed on the release
# ============================================================================

# Inputs: ECO_START_ODB, ECO_OUT_DIR/eco1_patch.tcl. Outputs in ECO_OUT_DIR:
# eco1_routed.odb, rerouted_place_route.txt.

set ::env(STAGE_IN) $::env(ECO_START_ODB)
source $::env(FLOW_DIR)/corners.tcl
source [file join [file dirname [info script]] eco1_common.tcl]

set block [ord::get_db_block]
set out   $::env(ECO_OUT_DIR)
routing_settings

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set release_masters [cell_masters $block]
set release_places [dict create]
foreach inst [$block getInsts] {
    dict set release_places [$inst getName] [$inst getLocation]
}

# The router follows every edit from here on.
global_route -start_incremental
remove_fillers

set ::eco_places [dict create]
rename eco_place_cell eco_place_cell_at
proc eco_place_cell {name x y} {
    eco_place_cell_at $name $x $y
    dict set ::eco_places $name [list $x $y]
}
source [file join $out eco1_patch.tcl]
puts "eco1: patch replayed, [dict size $::eco_places] cells placed, [dict size $::eco_touched] nets touched"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set pins_before [net_pin_places $block]
legalize_changed_cells $block $release_masters
set moved_nets [changed_nets $pins_before [net_pin_places $block]]

# Distance of each new cell from its centroid, and any release cell that moved
set total 0.0
set largest 0.0
set far 0
dict for {name point} $::eco_places {
    set box [[find_inst $name] getBBox]
    lassign $point x y
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1000.0}]
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
    if {$distance > 10.0} { incr far }
}
set moved_release 0
dict for {name place} $release_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} { incr moved_release }
}
puts [format "eco1: legalization moved new cells %.2f um on average, %.2f um at most, %d over 10 um; %d release cells moved" \
    [expr {$total / max(1, [dict size $::eco_places])}] $largest $far $moved_release]
if {$moved_release} { error "eco1: release cells moved in legalization" }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

lassign [route_changed_nets $block [concat [dict keys $::eco_touched] $moved_nets] place_route] rerouted drc edge stuck
write_lines [file join $out rerouted_place_route.txt] $rerouted
write_lines [file join $out drc_place_route.txt] [list $drc]
puts "eco1: place and route, [llength $rerouted] nets rerouted, $drc DRC"

write_db [file join $out eco1_routed.odb]
