{
  "top": "tc_top",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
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
      "tb/tc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload +revision=03",
      "+test=case +case=slips_a +revision=03",
      "+test=case +case=slips_b +revision=03",
      "+test=test_mode +case=slips_c +revision=03",
      "+test=skew +case=skew +revision=03",
      "+test=case +case=fold +revision=03",
      "+test=case +case=maximum +revision=03",
      "+test=relock +case=lock +revision=03",
      "+test=event_count +case=orbit +revision=03",
      "+test=reset_core +case=fold +verilator+rand+reset+2 +revision=03",
      "+test=reset_ahb +case=slips_b +revision=03",
      "+test=ahb +case=workload +revision=03"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tc_model.py",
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
