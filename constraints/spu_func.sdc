# ============================================================================
# spu_func.sdc  Functional mode clocks, test pins and port budgets
# ============================================================================

# Read ahead of spu.sdc. Times are in ps and loads in fF (ASAP7 Liberty units).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_axil is the pixel clock divided by two at the SoC's clock controller.
# Both start at 0, so paths between them are timed as synchronous.
create_clock -name clk_pix  -period 930  [get_ports clk_pix]
create_clock -name clk_axil -period 1860 [get_ports clk_axil]
create_clock -name clk_fab  -period 1250 [get_ports clk_fab]

set_clock_uncertainty -setup 27.9 [get_clocks clk_pix]
set_clock_uncertainty -setup 55.8 [get_clocks clk_axil]
set_clock_uncertainty -setup 37.5 [get_clocks clk_fab]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_pix clk_axil clk_fab}]

# Clock-path slew: the 60 ps typical-corner limit of the clock pins, scaled
# by the clock buffers' slow-to-typical ratio of 1.33 (specification,
# Clock trees), holds at every pin of each tree at the slow corner.
set_max_transition 80 -clock_path [get_clocks {clk_pix clk_axil clk_fab}]

# The integration notes allow 20 ps between the clk_pix and clk_axil edges at
# the block pins. It is added to the capture clock's own uncertainty on every
# path between the two, since the inter-clock value replaces that one.
set port_skew 20.0
set_clock_uncertainty -from [get_clocks clk_pix]  -to [get_clocks clk_axil] -setup [expr {55.8 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_axil] -to [get_clocks clk_pix]  -setup [expr {27.9 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_pix]  -to [get_clocks clk_axil] -hold  [expr {8.0 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_axil] -to [get_clocks clk_pix]  -hold  [expr {8.0 + $port_skew}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_pix clk_axil clk_fab}]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, so every SDFH takes D and every ICG its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets, not the reset pins.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

array set port_budget {
    video_in      420
    video_out     370
    stream_in     625
    stream_out    625
    registers_in  930
    registers_out 930
    irq           930
    test_in       420
    reset         asynchronous
    test_out      370
}
