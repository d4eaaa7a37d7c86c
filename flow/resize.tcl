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

# Placement estimates the wires short of their routes. In run 013 a net that
# this repair had left with 128 loads on one BUFx24 (the line buffer's
# held-word reset gating) passed here and reached 336 ps of slew once
# routed, over the 320 ps limit at SS, and the ECO's buffer on it cost the
# reset paths 33 ps of setup. Repairing to 20% inside the slew and
# capacitance limits here splits such nets before they are routed; on run
# 013's placement no data net kept more than 64 loads, and the setup repair
# that follows swapped 427 cells to SLVT instead of 1,200.
repair_design -slew_margin 20 -cap_margin 20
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
