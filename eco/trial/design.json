{
  "top": "gavotte",
  "files": [
    "/var/cache/gavotte-eco/rtl/gavotte_pkg.sv",
    "/var/cache/gavotte-eco/rtl/gavotte.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_axil_if.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_bcast_stage.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_clock_gate.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_csa_tree.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_h_pipe.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_isqrt.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_isqrt_table.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_regs.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_reset_stage.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_sequencer.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_sram.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_stream_in.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_stream_out.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_tile.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_tile_cmac.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_tile_early.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_tile_passline.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_tile_scale.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_tile_store.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_tile_ybuf.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_up_chain.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_up_merge.sv",
    "/var/cache/gavotte-eco/rtl/gavotte_weight_collect.sv"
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
