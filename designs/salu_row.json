{
  "top": "salu_row",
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
    "rtl/salu_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "salu_tb",
    "files": [
      "rtl/salu.sv",
      "rtl/salu_reset_pipe.sv",
      "rtl/salu_ingress.sv",
      "rtl/salu_hash.sv",
      "rtl/salu_min4.sv",
      "rtl/salu_collect.sv",
      "rtl/salu_passthru.sv",
      "rtl/salu_sync.sv",
      "rtl/salu_ring_stop.sv",
      "rtl/salu_config.sv",
      "tb/salu_model.sv",
      "tb/salu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_row0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/salu_row/setup.tcl",
    "sdc": [
      "constraints/salu_row.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Packet Transactions: High-Level Programming for Line-Rate Switches"
    ]
  }
}
