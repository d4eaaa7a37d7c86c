{
  "top": "spu",
  "files": [
    "rtl/spu_clock_gate.sv",
    "rtl/spu_sync.sv",
    "rtl/spu_reset_sync.sv",
    "rtl/spu_sram_256x128.sv",
    "rtl/spu_sram_256x32.sv",
    "rtl/spu_axis_rx.sv",
    "rtl/spu_stream_fifo.sv",
    "rtl/spu_obj_buf.sv",
    "rtl/spu_parser.sv",
    "rtl/spu_expander.sv",
    "rtl/spu_line_buf.sv",
    "rtl/spu_scale_ctrl.sv",
    "rtl/spu_tap_window.sv",
    "rtl/spu_palette.sv",
    "rtl/spu_coef.sv",
    "rtl/spu_hscale.sv",
    "rtl/spu_vscale.sv",
    "rtl/spu_gfx_fifo.sv",
    "rtl/spu_blend.sv",
    "rtl/spu_position.sv",
    "rtl/spu_regs.sv",
    "rtl/spu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.93,
      "target_ns": 0.93
    },
    {
      "port": "clk_axil",
      "period_ns": 1.86,
      "target_ns": 1.86
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spu_tb",
    "files": [
      "model/spu_model_pkg.sv",
      "tb/spu_tb_pkg.sv",
      "tb/spu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=mixed,hidden_window",
      "+test=malformed,realign,registers,late_objects,commit_request,decode_wait",
      "+test=pingpong",
      "+test=palette",
      "+test=reset_axil,phase,decode_reset_axil",
      "+test=reset_fab",
      "+test=reset_pix,decode_reset_pix",
      "+test=reset_min +trial_seeds=3,18",
      "+test=reset_min +seed=3",
      "+test=reset_min +seed=18",
      "+test=underflow_pos"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/spu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
