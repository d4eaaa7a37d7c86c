# ============================================================================
# eco1_timing.tcl  Slack and misses of one ECO 1 checkpoint
# ============================================================================

# Inputs: STAGE_IN (database), ECO_SPEF, ECO_RESULT (file to write),
# ECO_REPORT (flow-style slack report).

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1

read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
# The port constraints take their clock reference from the timing in place
# when they are read, so they follow the parasitics.
read_repair_constraints
report_corner_slack $::env(ECO_REPORT)

# Worst slack in ps (slow setup, slow hold, fast setup, fast hold), then
# the misses: setup and hold violating endpoints, slew and load violators
set slacks {}
foreach corner {slow fast} {
    foreach delay {max min} {
        lappend slacks [format %.1f [expr {1e12 * [sta::worst_slack_scene $corner $delay]}]]
    }
}
set misses [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set result [open $::env(ECO_RESULT) w]
puts $result [list slacks $slacks misses $misses]
close $result
puts "eco1 timing: slacks $slacks, misses $misses"
