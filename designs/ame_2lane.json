{
  "top": "ame",
  "files": [
    "rtl/levels/ame_2lane/ame_level_pkg.sv",
    "rtl/ame_pkg.sv",
    "rtl/ame_clock_gate.sv",
    "rtl/ame_sync.sv",
    "rtl/ame_reset_sync.sv",
    "rtl/ame_ref_ram.sv",
    "rtl/ame_src_ram.sv",
    "rtl/ame_filter_taps.sv",
    "rtl/ame_affine_vector.sv",
    "rtl/ame_window_address.sv",
    "rtl/ame_window_read.sv",
    "rtl/ame_hfilter.sv",
    "rtl/ame_vfilter.sv",
    "rtl/ame_hadamard.sv",
    "rtl/ame_satd.sv",
    "rtl/ame_lane.sv",
    "rtl/ame_rate.sv",
    "rtl/ame_compare.sv",
    "rtl/ame_seq.sv",
    "rtl/ame_src_store.sv",
    "rtl/ame_ref_load.sv",
    "rtl/ame_res_queue.sv",
    "rtl/ame_regs.sv",
    "rtl/ame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ame_tb",
    "files": [
      "tb/ame_model_pkg.sv",
      "tb/ame_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3",
      "+test=ahead +seed=4",
      "+test=backpressure +seed=5",
      "+test=patterns +seed=6",
      "+test=rst_compute +seed=7",
      "+test=rst_fabric +seed=8",
      "+test=rst_both +seed=9",
      "+test=illegal +seed=10",
      "+test=registers +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ame_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ame_func.sdc"
    ]
  },
  "goal": {
    "figure": "step_cycles_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
