# ============================================================================
# netlist.tcl  Synthesized netlist into the first OpenROAD database
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
setup_design

# The functional constraints must read cleanly on the netlist.
read_mode_constraints func
report_design_area

write_db $::env(STAGE_OUT)
