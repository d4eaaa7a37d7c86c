# ============================================================================
# final.tcl  Final database, DEF and netlist before extraction
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

# Every cell that the tree, the repairs and the fill added gets its supplies.
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

# The netlist leaves out cells without function: taps, fill and decaps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file rootname $::env(STAGE_OUT)].v
