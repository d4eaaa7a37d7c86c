# ============================================================================
# check_stack.tcl  No database shape on M8, M9, V7 or V8
# ============================================================================
#
# openroad -exit scripts/check_stack.tcl, with STACK_ODB naming the database.
# Prints STACK PASS or STACK FAIL and exits 1 on a failure.

set removed_layers {M8 M9 V7 V8 V9 Pad}
set odb_path $::env(STACK_ODB)
if {![file exists $odb_path]} {
    puts "STACK FAIL: $odb_path does not exist"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set findings {}

# Technology layers and vias
set present {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in $removed_layers} { lappend present [$layer getName] }
}
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
puts "technology routing layers: $routing"
if {[llength $present]} {
    puts "note: the technology defines [join $present {, }]; their shapes are counted below"
}
set bad_vias {}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $removed_layers} { lappend bad_vias [$via getName] }
    }
}
foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $removed_layers} { lappend bad_vias [$via getName] }
    }
}
set bad_vias [lsort -unique $bad_vias]

# Masters whose own geometry reaches a removed layer
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists seen([$master getName])]} continue
    set seen([$master getName]) 1
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $removed_layers} {
            lappend findings "master [$master getName] has an obstruction on [$layer getName]"
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $removed_layers} {
                    lappend findings "master [$master getName] pin [$mterm getName] is on [$layer getName]"
                }
            }
        }
    }
}

# Routed and special wiring, pins and blockages, read back from a DEF
set def_path [file join [file dirname $odb_path] check_stack.def]
write_def $def_path
set channel [open $def_path r]
set section ""
set number 0
set counts [dict create]
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(NETS|SPECIALNETS|PINS|VIAS|BLOCKAGES|COMPONENTS)\s+\d+} $line -> name]} { set section $name }
    if {[regexp {^\s*END\s+(NETS|SPECIALNETS|PINS|VIAS|BLOCKAGES|COMPONENTS)} $line]} { set section "" }
    if {$section eq "" || $section eq "COMPONENTS"} continue
    set layers {}
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)} $line] { lappend layers $layer }
    foreach {match layer} [regexp -all -inline {\+\s*(?:LAYER|RECT|POLYGON)\s+(\S+)} $line] { lappend layers $layer }
    foreach {match bottom cut top} [regexp -all -inline {\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)} $line] { lappend layers $bottom $cut $top }
    foreach {match layer} [regexp -all -inline {^\s*LAYER\s+(\S+)} $line] { lappend layers $layer }
    foreach layer $layers {
        if {$layer in $removed_layers} { dict incr counts "$section $layer" }
    }
    foreach {match via} [regexp -all -inline {\)\s+([A-Za-z_][^\s;()]*)} $line] {
        if {$via in $bad_vias} { dict incr counts "$section via $via" }
    }
}
close $channel
file delete $def_path
dict for {key count} $counts {
    lappend findings "$count shapes: $key"
}

if {[llength $findings]} {
    foreach finding $findings { puts "  $finding" }
    puts "STACK FAIL: [llength $findings] findings on M8, M9, V7, V8 or above in $odb_path"
    exit 1
}
puts "STACK PASS: no shape on M8, M9, V7, V8 or above in $odb_path"
