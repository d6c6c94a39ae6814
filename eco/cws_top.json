{
  "top": "cws_top",
  "files": [
    "build/apb_eco/src/rtl/cws_pkg.sv",
    "build/apb_eco/src/rtl/cws_clock_gate.sv",
    "build/apb_eco/src/rtl/cws_sram_64x256.sv",
    "build/apb_eco/src/rtl/cws_bank_store.sv",
    "build/apb_eco/src/rtl/cws_mask_derive.sv",
    "build/apb_eco/src/rtl/cws_blend_lane.sv",
    "build/apb_eco/src/rtl/cws_satd.sv",
    "build/apb_eco/src/rtl/cws_cost.sv",
    "build/apb_eco/src/rtl/cws_partition.sv",
    "build/apb_eco/src/rtl/cws_sync.sv",
    "build/apb_eco/src/rtl/cws_reset_sync.sv",
    "build/apb_eco/src/rtl/cws_sram_256x128.sv",
    "build/apb_eco/src/rtl/cws_codebook.sv",
    "build/apb_eco/src/rtl/cws_stream_distributor.sv",
    "build/apb_eco/src/rtl/cws_batch_sequencer.sv",
    "build/apb_eco/src/rtl/cws_result_collector.sv",
    "build/apb_eco/src/rtl/cws_apb_regs.sv",
    "build/apb_eco/src/rtl/cws_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cws_tb",
    "files": [
      "build/apb_eco/src/tb/cws_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=mixed",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=commit",
      "+test=codebook",
      "+test=ties",
      "+test=malformed",
      "+test=workload",
      "+test=agree"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/apb_eco/src/model/cws_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "cws_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cws_top/config.mk",
    "sdc": [
      "constraints/cws_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
