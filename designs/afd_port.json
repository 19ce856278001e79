{
  "top": "afd_port",
  "files": [
    "rtl/afd_pkg.sv",
    "rtl/afd_clock_gate.sv",
    "rtl/afd_sram_256x64.sv",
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
    "rtl/afd_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "afd_port_tb",
    "files": [
      "model/afd_model.sv",
      "tb/port/afd_port_model.sv",
      "tb/port/afd_port_tb.sv"
    ],
    "inc": [
      "tb/port"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=aging",
      "+test=wrap",
      "+test=sweep",
      "+test=errors",
      "+test=registers",
      "+test=reset",
      "+test=shares",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scrub"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/afd_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/afd_port.func.sdc"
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
