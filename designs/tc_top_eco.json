{
  "top": "tc_top",
  "files": [
    "build/eco/source/rtl/tc_pkg.sv",
    "build/eco/source/rtl/common/*.sv",
    "build/eco/source/rtl/slice/*.sv",
    "build/eco/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tc_top_tb",
    "files": [
      "build/eco/source/tb/tc_top_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=case +case=slips_a",
      "+test=case +case=slips_b",
      "+test=test_mode +case=slips_c",
      "+test=skew +case=skew",
      "+test=case +case=fold",
      "+test=case +case=maximum",
      "+test=relock +case=lock",
      "+test=event_count +case=orbit",
      "+test=reset_core +case=fold +verilator+rand+reset+2",
      "+test=reset_ahb +case=slips_b",
      "+test=ahb +case=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/tc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "tc_slice"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
