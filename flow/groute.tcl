# ============================================================================
# groute.tcl  Global route on M2 to M7 with repair
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_repair_constraints

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals on M2 to M7. The trees stay on M4 and above, where the tree was
# estimated.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity held back on each layer. M2 carries the pin access of every
# cell and fills first in the congestion map, so it keeps the most. The
# straps on M6 and M7 already block their tracks and need no extra margin.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route \
    -congestion_iterations 100 \
    -congestion_report_file [stage_report grt_congestion.rpt] \
    -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slack [stage_report grt_timing_before_repair.rpt]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# At several threads the setup repair below gives one of two databases from
# the same input, so the repair steps run on one thread and the flow repeats.
set_thread_count 1
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report grt_congestion_repair_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report grt_congestion_repair_timing.rpt]
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so this finds nothing
# unless a later kit release adds them.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file [stage_report grt_antennas.rpt]
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack [stage_report grt_timing.rpt]
report_clock_skew -digits 1 > [stage_report grt_skew.rpt]
report_design_area

write_guides [file rootname $::env(STAGE_OUT)].guide
write_db $::env(STAGE_OUT)
