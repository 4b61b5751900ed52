{
  "top": "ceq_port",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_sram_256x64.sv",
    "rtl/ceq_sram_256x128.sv",
    "rtl/ceq_port*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2,
      "target_ns": 1.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ceq_tb",
    "files": [
      "rtl/ceq_bank_schedule.sv",
      "rtl/ceq_ingress.sv",
      "rtl/ceq_message_buffer.sv",
      "rtl/ceq_read_crossbar.sv",
      "rtl/ceq_read_queue.sv",
      "rtl/ceq_reg_block.sv",
      "rtl/ceq_reg_port.sv",
      "rtl/ceq_regfile_128x64.sv",
      "rtl/ceq_release_queue.sv",
      "rtl/ceq_reset.sv",
      "rtl/ceq_slot_manager.sv",
      "rtl/ceq_sram_256x256.sv",
      "rtl/ceq_sync.sv",
      "rtl/ceq_write_buffer.sv",
      "rtl/ceq.sv",
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=hot_key",
      "+test=burst",
      "+test=malformed",
      "+test=same_key",
      "+test=single_queue",
      "+test=limits",
      "+test=order",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ceq_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_commit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Support for high-priority traffic in VLSI communication switches (Tamir and Frazier), section II.A"
    ]
  }
}
