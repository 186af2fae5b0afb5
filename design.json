{
  "top": "bva",
  "files": [
    "rtl/bva_pkg.sv",
    "rtl/bva_sync.sv",
    "rtl/bva_reset_sync.sv",
    "rtl/bva_clock_gate.sv",
    "rtl/bva_sram.sv",
    "rtl/bva_link_rx.sv",
    "rtl/bva_fe_correct.sv",
    "rtl/bva_fe_gradient.sv",
    "rtl/bva_fe_suppress.sv",
    "rtl/bva_front_end.sv",
    "rtl/bva_vote_lane.sv",
    "rtl/bva_vote_gen.sv",
    "rtl/bva_vote_queue.sv",
    "rtl/bva_vote_bank.sv",
    "rtl/bva_peak_finder.sv",
    "rtl/bva_accum.sv",
    "rtl/bva_radius.sv",
    "rtl/bva_void_span.sv",
    "rtl/bva_void_area.sv",
    "rtl/bva_void_seg.sv",
    "rtl/bva_void_label.sv",
    "rtl/bva_result_pack.sv",
    "rtl/bva_analysis.sv",
    "rtl/bva.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_link",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bva_tb",
    "files": [
      "tb/bva_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=smoke",
      "+case=smoke +gaps=1 +stall=1 +seed=1",
      "+case=config +gaps=1 +stall=1 +seed=2",
      "+case=limits +gaps=1 +stall=1 +seed=3",
      "+case=review",
      "+case=review +stall=1 +seed=4",
      "+case=link_reset",
      "+case=link_reset +gaps=1 +stall=1 +seed=5",
      "+case=core_reset",
      "+case=core_reset +gaps=1 +stall=1 +seed=6",
      "+case=edges",
      "+case=workload +test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bva_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bva_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
