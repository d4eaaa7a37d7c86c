# Semmering-SPU sign-off limits, from the statement of work
kind = "block"
kit  = "asap7"

# about 50,000 instances planned; twice that as the ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# IR assumption for the SRAMs, added to each instance
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 0.8

# Gray pointers and asynchronous inputs are bounded by one pixel-clock period
[timing]
max_delay_ns = 0.930

# Clocks, functional mode: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 0.930
uncertainty_ns = [0.008, 0.0279]

[[timing.clock]]
name           = "clk_axil"
modes          = ["func"]
period_ns      = 1.860
uncertainty_ns = [0.008, 0.0558]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 1.250
uncertainty_ns = [0.008, 0.0375]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports, functional mode: the first entry that names a port binds, so the
# interfaces come ahead of the video budget that covers every other port
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.930]
output_ns = [0.0, 0.930]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.930]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.370]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Ports, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Throughput and latency, printed by the testbench's workload run
[[goal]]
figure = "bench_decode_line_cycles"
max    = 1920

[[goal]]
figure = "bench_video_latency_cycles"
max    = 7

# Outline fixed at RTL freeze (specification, section RTL freeze): the
# 139.32 x 278.64 um bounding box of the L-shaped block
[[goal]]
figure = "die_area_um2"
max    = 38821
