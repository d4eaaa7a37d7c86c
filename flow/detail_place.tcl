# ============================================================================
# detail_place.tcl  Legal placement and the placed timing report
# ============================================================================

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl
read_mode_constraints func

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supply nets.
global_connect

estimate_parasitics -placement
report_design_area

write_db $::env(STAGE_OUT)
