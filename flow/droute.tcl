# ============================================================================
# droute.tcl  Fill every row, then detailed route
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_repair_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler and decap cells go in before the router, which then sees the M1
# shapes inside the decaps and keeps its wires clear of them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc [stage_report droute_drc.rpt] \
    -output_maze [stage_report droute_maze.log] \
    -drc_report_iter_step 10 \
    -verbose 1

# No antenna rule in the kit's LEF, so this is expected to report none.
check_antennas -report_file [stage_report droute_antennas.rpt]

if {![design_is_routed]} {
    write_db [file rootname $::env(STAGE_OUT)]_unrouted.odb
    error "droute: the design has unrouted nets, database kept as [file rootname $::env(STAGE_OUT)]_unrouted.odb"
}
report_design_area

write_db $::env(STAGE_OUT)
