# ============================================================================
# spu_shift.sdc  Scan shift mode clocks, test pins and port budgets
# ============================================================================

# Read ahead of spu.sdc. Times are in ps and loads in fF (ASAP7 Liberty units).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives each clock port at 100 MHz during shift.
create_clock -name clk_pix  -period 10000 [get_ports clk_pix]
create_clock -name clk_axil -period 10000 [get_ports clk_axil]
create_clock -name clk_fab  -period 10000 [get_ports clk_fab]

set_clock_uncertainty -setup 300.0 [get_clocks {clk_pix clk_axil clk_fab}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_pix clk_axil clk_fab}]

# Clock-path slew: the 60 ps typical-corner limit of the clock pins, scaled
# by the clock buffers' slow-to-typical ratio of 1.33 (specification,
# Clock trees), holds at every pin of each tree at the slow corner.
set_max_transition 80 -clock_path [get_clocks {clk_pix clk_axil clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_pix clk_axil clk_fab}]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Shift mode: every SDFH takes SI, and every ICG passes its clock.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

array set port_budget {
    video_in      3000
    video_out     3000
    stream_in     3000
    stream_out    3000
    registers_in  3000
    registers_out 3000
    irq           3000
    test_in       3000
    reset         3000
    test_out      3000
}
