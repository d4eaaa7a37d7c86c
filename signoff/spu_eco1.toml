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
# except: listed by eco/frozen_except.py
[frozen]
start  = "$release/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 sweeps release gates that only the old read path used and moves resized cells in legalization; its new flip-flops hang on leaves of the release clock trees"
except = []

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
