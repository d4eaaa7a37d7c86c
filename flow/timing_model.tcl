# ============================================================================
# timing_model.tcl  Liberty timing model of the block at one corner
# ============================================================================

# One corner is loaded in each session. With several loaded, every model
# would get the slow corner's clock-to-output.
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(VIEW_SPEF)

# The driving cell on a clock port would enter every arc of the model, about
# 25 ps that the top level counts again with its own tree. The constraints
# are read with the clock ports left out of set_driving_cell.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set kept {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} { lappend kept $port }
    }
    if {[llength $kept]} { set_driving_cell_on_ports {*}[lrange $args 0 end-1] $kept }
}

set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_func.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]

write_timing_model -library_name spu_$::env(VIEW_CORNER) -cell_name spu $::env(STAGE_OUT)
