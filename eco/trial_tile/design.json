{
  "top": "gavotte_tile",
  "files": [
    "/var/cache/gavotte-tiletrial/rtl/gavotte_pkg.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_clock_gate.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_tile.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_tile_cmac.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_tile_early.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_tile_passline.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_tile_scale.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_tile_store.sv",
    "/var/cache/gavotte-tiletrial/rtl/gavotte_tile_ybuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gavotte_tb",
    "files": [
      "rtl/gavotte.sv",
      "rtl/gavotte_axil_if.sv",
      "rtl/gavotte_bcast_stage.sv",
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
      "rtl/gavotte_up_chain.sv",
      "rtl/gavotte_up_merge.sv",
      "rtl/gavotte_weight_collect.sv",
      "model/gavotte_model_pkg.sv",
      "tb/gavotte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/gavotte_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gavotte_tile_func.sdc"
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
