{
  "top": "clic",
  "files": [
    "rtl/candidate_engine.v",
    "rtl/carry_save_multiplier.v",
    "rtl/carry_save_squarer.v",
    "rtl/carry_save_tree.v",
    "rtl/clock_gate.v",
    "rtl/config_sync.v",
    "rtl/divider.v",
    "rtl/estimate_store.v",
    "rtl/gram_unit.v",
    "rtl/level_scale.v",
    "rtl/matched_filter.v",
    "rtl/min_select.v",
    "rtl/min_tree.v",
    "rtl/out_buffer.v",
    "rtl/pipelined_adder.v",
    "rtl/prefix_adder.v",
    "rtl/reestimator.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/ring_skid.v",
    "rtl/saturate.v",
    "rtl/sequencer.v",
    "rtl/serving_slicer.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/sum_sign.v",
    "rtl/sync_2ff.v",
    "rtl/tone_in.v",
    "rtl/window_buffer.v",
    "rtl/clic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clic_tb",
    "files": [
      "tb/clic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=passes",
      "+test=short",
      "+test=saturation",
      "+test=numerics",
      "+test=bundle_race",
      "+test=ring",
      "+test=markers",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/clic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/clic_func.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
