{
  "top": "cgp",
  "files": [
    "rtl/cgp_pkg.sv",
    "rtl/cgp_clock_gate.sv",
    "rtl/cgp_sram_clock_gate.sv",
    "rtl/cgp_sync.sv",
    "rtl/cgp_reset_sync.sv",
    "rtl/cgp_sram_data.sv",
    "rtl/cgp_sram_tag.sv",
    "rtl/cgp_bank.sv",
    "rtl/cgp_walker.sv",
    "rtl/cgp_training.sv",
    "rtl/cgp_table.sv",
    "rtl/cgp_intake.sv",
    "rtl/cgp_candidate_queue.sv",
    "rtl/cgp_output.sv",
    "rtl/cgp_registers.sv",
    "rtl/cgp_ring_node.sv",
    "rtl/cgp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgp_tb",
    "files": [
      "tb/cgp_model.sv",
      "tb/cgp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=training",
      "+test=working_sets",
      "+test=recursion",
      "+test=redirect",
      "+test=credits",
      "+test=resets",
      "+test=ring",
      "+test=ring +core_period_ns=20",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cgp_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cgp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and realization of branch prediction for embedded microprocessor (Chen, Li and Wang, 2011), section 3.3"
    ]
  }
}
