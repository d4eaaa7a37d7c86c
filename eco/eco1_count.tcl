# ============================================================================
# eco1_count.tcl  Size of the ECO 1 change set in the netlists
# ============================================================================

# Inputs: ECO_START_ODB (for the masters), ECO_OLD_NETLIST, ECO_NEW_NETLIST,
# ECO_REGISTERS (name patterns of the changed registers).

read_db $::env(ECO_START_ODB)
source [file join [file dirname [info script]] eco1_cones.tcl]

read_netlist old $::env(ECO_OLD_NETLIST)
read_netlist new $::env(ECO_NEW_NETLIST)

# ----------------------------------------------------------------------------
# Change set
# ----------------------------------------------------------------------------

set old_registers [dict create]
foreach register [registers_of old] { dict set old_registers $register 1 }
set added {}
set rewired {}
foreach register [registers_of new] {
    set matched 0
    foreach pattern $::env(ECO_REGISTERS) {
        if {[string match $pattern $register]} { set matched 1 }
    }
    if {!$matched} continue
    if {[dict exists $old_registers $register]} {
        lappend rewired $register
    } else {
        lappend added $register
    }
}
puts "registers: [llength $added] added, [llength $rewired] with new D logic"

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

proc report_cone {label tag registers} {
    set cone [fanin_cones $tag $registers]
    set cells [dict get $cone cells]
    set kinds [dict create]
    dict for {net source} [dict get $cone sources] {
        dict incr kinds [lindex $source 0]
    }
    puts [format "%-22s %5d cells, sources %s" $label [llength $cells] $kinds]
    dict for {master count} [count_by_master $tag $cells] {
        puts [format "    %-24s %4d" $master $count]
    }
    return $cells
}

set added_cells   [report_cone "added registers" new $added]
set rewired_cells [report_cone "rewired registers" new $rewired]
set all_cells     [report_cone "whole change set" new [concat $added $rewired]]
set shared [llength [lmap cell $added_cells {expr {$cell in $rewired_cells ? $cell : [continue]}}]]
puts "cells in both cones: $shared"

# The release netlist's cone of the rewired registers, which the sweep can
# remove where nothing else reads it
report_cone "old rewired registers" old $rewired
