# ============================================================================
# eco_outputs.tcl  DEF and netlist of the database that the ECO kept
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

set stem $::env(STAGE_OUT)
write_def $stem.def

# Taps, fillers and decaps have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stem.v
