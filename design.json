{
  "top": "afd_top",
  "files": [
    "rtl/afd_pkg.sv",
    "rtl/afd_sync.sv",
    "rtl/afd_reset_sync.sv",
    "rtl/afd_clock_gate.sv",
    "rtl/afd_sram_256x64.sv",
    "rtl/afd_rf_64x64.sv",
    "rtl/afd_port_age.sv",
    "rtl/afd_port_config.sv",
    "rtl/afd_port_divider.sv",
    "rtl/afd_port_hash.sv",
    "rtl/afd_port_intake.sv",
    "rtl/afd_port_lookup.sv",
    "rtl/afd_port_queues.sv",
    "rtl/afd_port_scrub.sv",
    "rtl/afd_port_sweep.sv",
    "rtl/afd_port_table.sv",
    "rtl/afd_port_update.sv",
    "rtl/afd_port_verdict.sv",
    "rtl/afd_port.sv",
    "rtl/afd_fair_broadcast.sv",
    "rtl/afd_fair_config.sv",
    "rtl/afd_fair_datapath.sv",
    "rtl/afd_fair_depth.sv",
    "rtl/afd_fair_engine.sv",
    "rtl/afd_fair_init.sv",
    "rtl/afd_fair.sv",
    "rtl/afd_top_broadcast.sv",
    "rtl/afd_top_crossing_core.sv",
    "rtl/afd_top_crossing_mgmt.sv",
    "rtl/afd_top_depth.sv",
    "rtl/afd_top_epoch.sv",
    "rtl/afd_top_intake.sv",
    "rtl/afd_top_registers.sv",
    "rtl/afd_top_verdict.sv",
    "rtl/afd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afd_tb",
    "files": [
      "model/afd_model.sv",
      "tb/afd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=aging",
      "+test=sweep",
      "+test=errors",
      "+test=registers",
      "+test=depth",
      "+test=seeds",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=random",
      "+test=scrub"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/afd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "afd_port",
    "afd_fair"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/afd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
