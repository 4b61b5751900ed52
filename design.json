{
  "top": "ceq",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_[!p]*.sv",
    "rtl/ceq_port*.sv",
    "rtl/ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2,
      "target_ns": 1.2
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "ceq_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ceq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Support for high-priority traffic in VLSI communication switches (Tamir and Frazier), section II.A"
    ]
  }
}
