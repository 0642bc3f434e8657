{
  "top": "kvg",
  "files": [
    "rtl/kvg.sv",
    "rtl/kvg_apb_regs.sv",
    "rtl/kvg_bank.sv",
    "rtl/kvg_bank_arbiter.sv",
    "rtl/kvg_clock_gate.sv",
    "rtl/kvg_control.sv",
    "rtl/kvg_count_sync.sv",
    "rtl/kvg_crossbar.sv",
    "rtl/kvg_data_register.sv",
    "rtl/kvg_delivery.sv",
    "rtl/kvg_event_collect.sv",
    "rtl/kvg_event_sync.sv",
    "rtl/kvg_fetch.sv",
    "rtl/kvg_fill.sv",
    "rtl/kvg_index_queue.sv",
    "rtl/kvg_lookahead.sv",
    "rtl/kvg_port_pipe.sv",
    "rtl/kvg_regfile_64x64.sv",
    "rtl/kvg_reset_sync.sv",
    "rtl/kvg_slot_table.sv",
    "rtl/kvg_sram_256x128.sv",
    "rtl/kvg_step_fifo.sv",
    "rtl/kvg_sync2.sv",
    "rtl/kvg_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
    "top": "kvg_tb",
    "files": [
      "tb/kvg_ref_pkg.sv",
      "tb/kvg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recycle",
      "+test=sharing",
      "+test=credits",
      "+test=axi_errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reenable",
      "+test=fill_conflict",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kvg_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kvg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
