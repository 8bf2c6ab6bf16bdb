{
  "top": "pyu_top",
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
    "rtl/pyu_part.sv",
    "rtl/pyu_top_axi_ar.sv",
    "rtl/pyu_top_axi_arb.sv",
    "rtl/pyu_top_axi_r.sv",
    "rtl/pyu_top_bus.sv",
    "rtl/pyu_top_cdc.sv",
    "rtl/pyu_top_cdc_command.sv",
    "rtl/pyu_top_cdc_handshake.sv",
    "rtl/pyu_top_clkgen.sv",
    "rtl/pyu_top_column.sv",
    "rtl/pyu_top_drops.sv",
    "rtl/pyu_top_fill.sv",
    "rtl/pyu_top_marker.sv",
    "rtl/pyu_top_regs.sv",
    "rtl/pyu_top_reset.sv",
    "rtl/pyu_top_tick.sv",
    "rtl/pyu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pyu_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/pyu_top_tb_pkg.sv",
      "tb/pyu_top_memory.sv",
      "tb/pyu_top_core.sv",
      "tb/pyu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_alone+rst_command+rst_status",
      "+test=preset_alone",
      "+test=rst_ports+rst_refused+rst_ready",
      "+test=preset_ports+rst_in_preset",
      "+test=bist",
      "+test=errors",
      "+test=timeouts",
      "+test=order",
      "+test=fills",
      "+test=fill_sweep",
      "+test=scan_static"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pyu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "pyu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pyu_top.tcl",
    "sdc": [
      "constraints/pyu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
