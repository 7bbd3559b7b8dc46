{
  "top": "salu",
  "files": [
    "rtl/salu_pkg.sv",
    "rtl/salu_row.sv",
    "rtl/salu_row_adder.sv",
    "rtl/salu_row_alu.sv",
    "rtl/salu_row_banks.sv",
    "rtl/salu_row_cmadd.sv",
    "rtl/salu_row_config.sv",
    "rtl/salu_row_maintenance.sv",
    "rtl/salu_row_multiplier.sv",
    "rtl/salu_row_profile.sv",
    "rtl/salu_row_request.sv",
    "rtl/salu_sram.sv",
    "rtl/salu_clock_gate.sv",
    "rtl/salu.sv",
    "rtl/salu_reset_pipe.sv",
    "rtl/salu_ingress.sv",
    "rtl/salu_hash.sv",
    "rtl/salu_min4.sv",
    "rtl/salu_collect.sv",
    "rtl/salu_passthru.sv",
    "rtl/salu_sync.sv",
    "rtl/salu_ring_stop.sv",
    "rtl/salu_config.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "salu_tb",
    "files": [
      "tb/salu_model.sv",
      "tb/salu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=pinned",
      "+test=meter_time",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=slots",
      "+test=config",
      "+test=maintenance",
      "+test=meter_scale",
      "+test=reset_in_flight",
      "+test=realign_maintenance"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/salu_model.sv",
  "macros": [
    "salu_row",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/salu/setup.tcl",
    "sdc": [
      "constraints/salu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Packet Transactions: High-Level Programming for Line-Rate Switches"
    ]
  }
}
