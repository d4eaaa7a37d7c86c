# ============================================================================
# make_bad_floorplan.tcl  Floorplan check's bad input: turned SRAM, moved pin
# ============================================================================

read_db $::env(BAD_IN)
set block [ord::get_db_block]

# One SRAM turned by 90 degrees in place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus LOCKED
        puts "turned [$inst getName] to R90"
        break
    }
}

# One video pin moved to the top edge, over the long arm
set die [$block getDieArea]
set bterm [$block findBTerm vid_in_valid]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {[$die xMin] + 10000}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 200}] [expr {$x + 24}] [$die yMax]
    $bpin setPlacementStatus PLACED
    puts "moved vid_in_valid to the top edge"
    break
}

write_db $::env(BAD_OUT)
