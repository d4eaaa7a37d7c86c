# ============================================================================
# mode_timing.tcl  Slack of one mode on extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1

read_spef -corner slow $::env(TIMING_SPEF)
read_spef -corner fast $::env(TIMING_SPEF)
read_mode_constraints $::env(TIMING_MODE)

report_corner_slack $::env(TIMING_REPORT)
