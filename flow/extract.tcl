# ============================================================================
# extract.tcl  Parasitics of the routed block
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

# The kit ships one set of extraction rules, so one extraction serves the
# slow, typical and fast views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT)
