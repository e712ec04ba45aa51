{
  "top": "tc_slice",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/common/tc_clock_gate.sv",
    "rtl/common/tc_sync.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tc_top_tb",
    "files": [
      "rtl/common/tc_sram_256x32.sv",
      "rtl/top/*.sv",
      "tb/tc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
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
  "macros": [],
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
