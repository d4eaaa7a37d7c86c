# ============================================================================
# spu_eco1.toml  Sign-off of functional ECO 1 on release 1.0
# ============================================================================

include = "signoff/spu.limits.toml"
design  = "build/eco1/src/design.json"

# clk_axil is clk_pix divided by two with aligned edges, and the SDC times
# every path between them as synchronous.
related_clocks = [["clk_axil", "clk_pix"]]

# The patched copy of the sources, its synthesis and the ECO's layout are
# read from make's ECO folders, and release 1.0's final database from its
# backend folder; -D moves any of them.
[vars]
flow    = "build/eco1/flow"
backend = "build/eco1/backend"
release = "build/backend"

[files]
synth = "$flow/synth.v"
odb   = "$backend/final.odb"
gds   = "$backend/final.gds"

# Functional mode comes first, so it is the main mode.
[[mode]]
name = "func"
sdc  = ["constraints/spu_func.sdc", "constraints/spu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spu_shift.sdc", "constraints/spu.sdc"]

# The stack ends at M7: the technology LEF is the kit's without M8, M9 and
# the vias that reach them, derived by flow/stack.tcl into build/tech.
[platform]
lef = [
    "build/tech/asap7_tech_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after synthesis and are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"


# ----------------------------------------------------------------------------
# Crossings between clk_fab and clk_pix, and the reset inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo.read_gray", "u_stream_fifo.write_gray"]
reason = "Gray-coded pointers of the stream FIFO, each synchronized by two flip-flops in the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_fifo.g_entry[*].entry_word"]
to     = ["u_stream_fifo.fifo_read_data"]
reason = "FIFO words are captured only once the synchronized write pointer shows them written, so they are stable"

[[crossing]]
scheme = "reset"
from   = ["rst_pix_n"]
modes  = ["func"]
reason = "asynchronous reset input, released through a synchronizer in each domain that it reaches"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
modes  = ["func"]
reason = "asynchronous reset input, released through a synchronizer in each domain that it reaches"

[[crossing]]
scheme = "reset"
from   = ["rst_axil_n"]
modes  = ["func"]
reason = "asynchronous reset input, released through its domain's synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are word aligned and the protection attribute is ignored, as the interface specification states"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "writes are answered OKAY or SLVERR and reads always OKAY, so these response bits never change"

# ----------------------------------------------------------------------------
# IR-drop feed
# ----------------------------------------------------------------------------

# The SoC lands each rail on the M7 straps at points 50 um apart in both
# directions, none in the notch: a lattice from 25 um inside the lower-left
# corner, each point on the nearest strap of its rail, computed from the
# placed design by scripts/power_sources.tcl.
[power]
sources.VDD = [["M7", 26.730, 25.000], ["M7", 75.330, 25.000], ["M7", 123.930, 25.000], ["M7", 26.730, 75.000], ["M7", 75.330, 75.000], ["M7", 123.930, 75.000], ["M7", 26.730, 125.000], ["M7", 75.330, 125.000], ["M7", 123.930, 125.000], ["M7", 26.730, 175.000], ["M7", 26.730, 225.000], ["M7", 26.730, 275.000]]
sources.VSS = [["M7", 24.030, 25.000], ["M7", 72.630, 25.000], ["M7", 126.630, 25.000], ["M7", 24.030, 75.000], ["M7", 72.630, 75.000], ["M7", 126.630, 75.000], ["M7", 24.030, 125.000], ["M7", 72.630, 125.000], ["M7", 126.630, 125.000], ["M7", 24.030, 175.000], ["M7", 24.030, 225.000], ["M7", 24.030, 275.000]]

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------

# Only the ECO's own cells may differ: the release gates that the patch
# swept (placement), the resized cells that legalization moved (placement),
# and the new flip-flops, each a new sink on a leaf of the built trees
# (clock_tree).
# except: 190 removed, 0 moved and 49 new flip-flops, listed by eco/frozen_except.py
[frozen]
start  = "$release/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 sweeps release gates that only the old read path used and moves resized cells in legalization; its new flip-flops hang on leaves of the release clock trees"
except = [
    "_73922_",
    "_73926_",
    "_73927_",
    "_73930_",
    "_73933_",
    "_73936_",
    "_73940_",
    "_73941_",
    "_73942_",
    "_73943_",
    "_73944_",
    "_73945_",
    "_73946_",
    "_73949_",
    "_73950_",
    "_73951_",
    "_73952_",
    "_73953_",
    "_73955_",
    "_73958_",
    "_73959_",
    "_73963_",
    "_73964_",
    "_73965_",
    "_73966_",
    "_73970_",
    "_73971_",
    "_73972_",
    "_73976_",
    "_73978_",
    "_73980_",
    "_73981_",
    "_73982_",
    "_73987_",
    "_73988_",
    "_73989_",
    "_73990_",
    "_73995_",
    "_73996_",
    "_73997_",
    "_73998_",
    "_74000_",
    "_74001_",
    "_74002_",
    "_74005_",
    "_74009_",
    "_74010_",
    "_74011_",
    "_74013_",
    "_74014_",
    "_74015_",
    "_74016_",
    "_74017_",
    "_74018_",
    "_74019_",
    "_74023_",
    "_74024_",
    "_74025_",
    "_74027_",
    "_74028_",
    "_74029_",
    "_74033_",
    "_74034_",
    "_74035_",
    "_74036_",
    "_74037_",
    "_74039_",
    "_74040_",
    "_74042_",
    "_74043_",
    "_74044_",
    "_74045_",
    "_74048_",
    "_74051_",
    "_74052_",
    "_74053_",
    "_74054_",
    "_74055_",
    "_74056_",
    "_74057_",
    "_74058_",
    "_74059_",
    "_74060_",
    "_74061_",
    "_74062_",
    "_74063_",
    "_74064_",
    "_74066_",
    "_74068_",
    "_74069_",
    "_74070_",
    "_74072_",
    "_74074_",
    "_74075_",
    "_74076_",
    "_74079_",
    "_74081_",
    "_74084_",
    "_74085_",
    "_74086_",
    "_74087_",
    "_74088_",
    "_74090_",
    "_74091_",
    "_74094_",
    "_74096_",
    "_74105_",
    "_74106_",
    "_74107_",
    "_74111_",
    "_74113_",
    "_74114_",
    "_74115_",
    "_74118_",
    "_74122_",
    "_74124_",
    "_74125_",
    "_74128_",
    "_74129_",
    "_74130_",
    "_74134_",
    "_74135_",
    "_74136_",
    "_74138_",
    "_74140_",
    "_74141_",
    "_74142_",
    "_74143_",
    "_74144_",
    "_74146_",
    "_74147_",
    "_74148_",
    "_74151_",
    "_74152_",
    "_74153_",
    "_74154_",
    "_74157_",
    "_74158_",
    "_74159_",
    "_74160_",
    "_74161_",
    "_74163_",
    "_74164_",
    "_74165_",
    "_74168_",
    "_74170_",
    "_74171_",
    "_74172_",
    "_74174_",
    "_74175_",
    "_74177_",
    "_74178_",
    "_74179_",
    "_74180_",
    "_74182_",
    "_74183_",
    "_74184_",
    "_74187_",
    "_74189_",
    "_74190_",
    "_74191_",
    "_74192_",
    "_74195_",
    "_74196_",
    "_74198_",
    "_74199_",
    "_74200_",
    "_74201_",
    "_74204_",
    "_74205_",
    "_74206_",
    "_74207_",
    "_74208_",
    "_74209_",
    "_74210_",
    "_74211_",
    "_74213_",
    "_74214_",
    "_74219_",
    "_74220_",
    "_74221_",
    "_82282_",
    "_85912_",
    "_85913_",
    "_85914_",
    "_85915_",
    "_85916_",
    "_85917_",
    "_85918_",
    "_85919_",
    "u_blend.underflow_line\\[0\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[10\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[11\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[1\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[2\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[3\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[4\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[5\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[6\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[7\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[8\\]$_SDFFE_PN0P_",
    "u_blend.underflow_line\\[9\\]$_SDFFE_PN0P_",
    "u_position.window_output_line\\[0\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[10\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[11\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[1\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[2\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[3\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[4\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[5\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[6\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[7\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[8\\]$_SDFF_PN0_",
    "u_position.window_output_line\\[9\\]$_SDFF_PN0_",
    "u_regs.underflow_count\\[0\\]$_SDFFE_PN0P_",
    "u_regs.underflow_count\\[10\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[11\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[1\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[2\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[3\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[4\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[5\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[6\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[7\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[8\\]$_SDFFE_PP0P_",
    "u_regs.underflow_count\\[9\\]$_SDFFE_PP0P_",
    "u_regs.underflow_first\\[0\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[10\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[11\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[1\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[2\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[3\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[4\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[5\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[6\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[7\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[8\\]$_SDFFE_PN0P_",
    "u_regs.underflow_first\\[9\\]$_SDFFE_PN0P_",
    "u_regs.underflow_valid$_SDFFE_PN0P_",
]

# ----------------------------------------------------------------------------
# Size of the ECO (specification, Functional ECO 1)
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 6520

[[goal]]
figure = "cells_resized"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 11100

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make eco1-views-commit copies the views that integration reads into
# views/eco1/.
[[rebuilt]]
committed = "views/eco1/spu.lef"
built     = "$backend/views/spu.lef"

[[rebuilt]]
committed = "views/eco1/spu_func_*.lib"
built     = "$backend/views/spu_func_*.lib"

[[rebuilt]]
committed = "views/eco1/spu_shift_*.lib"
built     = "$backend/views/spu_shift_*.lib"

[[rebuilt]]
committed = "views/eco1/spu_*.sdc"
built     = "$backend/views/spu_*.sdc"

[[rebuilt]]
committed = "views/eco1/spu.v.gz"
built     = "$backend/views/spu.v.gz"
