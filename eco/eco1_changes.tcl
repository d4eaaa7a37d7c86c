# ============================================================================
# eco1_changes.tcl  Cells added, removed, resized and moved by ECO 1
# ============================================================================

# Inputs: STAGE_IN (final database), ECO_OUT_DIR/start_cells.tsv. Writes
# eco1_added_cells.txt, eco1_removed_cells.txt, eco1_resized_cells.txt and
# eco1_moved_cells.txt into ECO_OUT_DIR.

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)
source [file join [file dirname [info script]] eco1_common.tcl]

set block [ord::get_db_block]
set out   $::env(ECO_OUT_DIR)

set start [dict create]
set listing [open [file join $out start_cells.tsv]]
while {[gets $listing line] >= 0} {
    lassign [split $line "\t"] name master status x y
    dict set start $name [list $master $x $y]
}
close $listing

set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
    if {[is_physical_master [$inst getMaster]]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $start $name]} {
        lappend added "$name\t$master"
        continue
    }
    lassign [dict get $start $name] start_master x y
    if {$master ne $start_master} {
        lappend resized "$name\t$start_master\t$master"
    }
    if {[$inst getLocation] ne [list $x $y]} {
        lappend moved "$name\t$x $y\t[$inst getLocation]"
    }
}
set removed {}
dict for {name record} $start {
    if {![dict exists $present $name]} {
        lappend removed "$name\t[lindex $record 0]"
    }
}

foreach {kind lines} [list added $added removed $removed resized $resized moved $moved] {
    write_lines [file join $out eco1_${kind}_cells.txt] [lsort $lines]
}
puts "eco1 changes: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
