{
  "top": "fwd_engine",
  "files": [
    "build/eco3/src/rtl/fwd_fmul.sv",
    "build/eco3/src/rtl/fwd_fadd.sv",
    "build/eco3/src/rtl/fwd_sync.sv",
    "build/eco3/src/rtl/fwd_icg.sv",
    "build/eco3/src/rtl/fwd_sram_emit.sv",
    "build/eco3/src/rtl/fwd_sram_trans.sv",
    "build/eco3/src/rtl/fwd_sram_prev.sv",
    "build/eco3/src/rtl/fwd_unpack.sv",
    "build/eco3/src/rtl/fwd_seq.sv",
    "build/eco3/src/rtl/fwd_lane.sv",
    "build/eco3/src/rtl/fwd_row.sv",
    "build/eco3/src/rtl/fwd_score.sv",
    "build/eco3/src/rtl/fwd_apb.sv",
    "build/eco3/src/rtl/fwd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fwd_engine_tb",
    "files": [
      "build/eco3/src/tb/fwd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=hold_scope +seed=3",
      "+test=codes +seed=4",
      "+test=batches +seed=5",
      "+test=reload +seed=6",
      "+test=rescale",
      "+test=resets +seed=1",
      "+test=resets +seed=3",
      "+test=ring",
      "+test=edges +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/fwd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spare/settings.tcl",
    "sdc": [
      "constraints/fast/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
