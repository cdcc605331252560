{
  "top": "gavotte",
  "files": [
    "rtl/gavotte_pkg.sv",
    "rtl/gavotte.sv",
    "rtl/gavotte_axil_if.sv",
    "rtl/gavotte_bcast_stage.sv",
    "rtl/gavotte_clock_gate.sv",
    "rtl/gavotte_csa_tree.sv",
    "rtl/gavotte_h_pipe.sv",
    "rtl/gavotte_isqrt.sv",
    "rtl/gavotte_isqrt_table.sv",
    "rtl/gavotte_regs.sv",
    "rtl/gavotte_reset_stage.sv",
    "rtl/gavotte_sequencer.sv",
    "rtl/gavotte_sram.sv",
    "rtl/gavotte_stream_in.sv",
    "rtl/gavotte_stream_out.sv",
    "rtl/gavotte_tile.sv",
    "rtl/gavotte_tile_cmac.sv",
    "rtl/gavotte_tile_early.sv",
    "rtl/gavotte_tile_passline.sv",
    "rtl/gavotte_tile_scale.sv",
    "rtl/gavotte_tile_store.sv",
    "rtl/gavotte_tile_ybuf.sv",
    "rtl/gavotte_up_chain.sv",
    "rtl/gavotte_up_merge.sv",
    "rtl/gavotte_weight_collect.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "axil_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gavotte_tb",
    "files": [
      "model/gavotte_model_pkg.sv",
      "tb/gavotte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=axil +seed=3",
      "+test=core_reset +seed=4",
      "+test=axil_reset +seed=5",
      "+test=reset_min +seed=6",
      "+test=reset_min +seed=7",
      "+test=framing +seed=8",
      "+test=cases",
      "+test=drop_saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gavotte_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "gavotte_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gavotte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bundle_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
