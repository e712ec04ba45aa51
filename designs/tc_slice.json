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
      "+test=workload",
      "+test=case +case=slips_a",
      "+test=case +case=slips_b",
      "+test=test_mode +case=slips_c",
      "+test=skew +case=skew",
      "+test=case +case=fold",
      "+test=case +case=maximum",
      "+test=relock +case=lock",
      "+test=case +case=orbit",
      "+test=reset_core +case=fold +verilator+rand+reset+2",
      "+test=reset_ahb +case=slips_b",
      "+test=ahb +case=workload"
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
