{
  "top": "pyu_part",
  "files": [
    "rtl/pyu_pkg.sv",
    "rtl/lib/pyu_clock_gate.sv",
    "rtl/lib/pyu_sync.sv",
    "rtl/lib/pyu_sram.sv",
    "rtl/pyu_part_banks.sv",
    "rtl/pyu_part_bist.sv",
    "rtl/pyu_part_ingress.sv",
    "rtl/pyu_part_readyq.sv",
    "rtl/pyu_part_reqq.sv",
    "rtl/pyu_part_sched.sv",
    "rtl/pyu_part_tracker.sv",
    "rtl/pyu_part_waitq.sv",
    "rtl/pyu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pyu_part_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/pyu_ref_pkg.sv",
      "tb/pyu_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=wake_bound",
      "+test=burst",
      "+test=stream_pair",
      "+test=reyield",
      "+test=timeout",
      "+test=errors",
      "+test=store_fetch",
      "+test=bist_traffic",
      "+test=reset_ports",
      "+test=cases",
      "+test=random +seed=1",
      "+test=park_blocked"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pyu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pyu_part.tcl",
    "sdc": [
      "constraints/pyu_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wake_to_resume_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
