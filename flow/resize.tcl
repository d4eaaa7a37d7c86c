# ============================================================================
# resize.tcl  Port buffers and electrical repair after global placement
# ============================================================================

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl
read_mode_constraints func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# buffer_ports leaves out the inputs under case analysis, but test_mode and
# scan_en switch between modes, so each gets its buffer here.
foreach name {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${name}_input_buffer
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

repair_design
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Sizing, buffering and Vt swaps to SLVT on the failing paths, with ideal
# clocks. The clock tree stage repairs again with the real latencies.
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -skip_last_gasp
    estimate_parasitics -placement
}

# New buffers join the supply nets.
global_connect
report_design_area

write_db $::env(STAGE_OUT)
