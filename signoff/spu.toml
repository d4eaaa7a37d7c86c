# ============================================================================
# spu.toml  Sign-off configuration of spu on the seven-metal ASAP7 stack
# ============================================================================

include = "signoff/spu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/backend/6_final.odb"
gds   = "build/backend/6_final.gds"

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
