# ============================================================================
# spu_ir.toml  IR drop of spu with another supply feed
# ============================================================================

# The landing points of one feed, for a bounding run of the ir check beside
# the sign-off figure (signoff run signoff/spu_ir.toml --only ir -D feed=edge).
# Each feed file is written by scripts/power_sources.tcl. The rest repeats
# spu.toml and must follow it: included values cannot be overridden, so this
# file cannot include spu.toml with its own points.

include = ["signoff/spu.limits.toml", "signoff/spu_ir_$feed.toml"]
name    = "spu-ir-$feed"
design  = "design.json"

related_clocks = [["clk_axil", "clk_pix"]]

[vars]
feed    = "pitch100"
flow    = "build/flow"
backend = "build/backend"

[files]
synth = "$flow/synth.v"
odb   = "$backend/final.odb"
gds   = "$backend/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/spu_func.sdc", "constraints/spu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spu_shift.sdc", "constraints/spu.sdc"]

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
