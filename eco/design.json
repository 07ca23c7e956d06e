{
  "top": "dme",
  "files": [
    "build/eco/src/rtl/dme_sync.sv",
    "build/eco/src/rtl/dme_reset_sync.sv",
    "build/eco/src/rtl/dme_icg.sv",
    "build/eco/src/rtl/dme_rf_32x46.sv",
    "build/eco/src/rtl/dme_rf_128x64.sv",
    "build/eco/src/rtl/dme_secded_dec.sv",
    "build/eco/src/rtl/dme_ingress.sv",
    "build/eco/src/rtl/dme_staging.sv",
    "build/eco/src/rtl/dme_intake.sv",
    "build/eco/src/rtl/dme_tracker.sv",
    "build/eco/src/rtl/dme_snoop.sv",
    "build/eco/src/rtl/dme_egress.sv",
    "build/eco/src/rtl/dme_l2_if.sv",
    "build/eco/src/rtl/dme_regs.sv",
    "build/eco/src/rtl/dme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dme_tb",
    "files": [
      "build/eco/src/tb/dme_line_pkg.sv",
      "build/eco/src/tb/dme_ref_pkg.sv",
      "build/eco/src/tb/dme_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ecc",
      "+test=races",
      "+test=hints",
      "+test=credits",
      "+test=registers,prot_irq",
      "+test=port_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/dme_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/dme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_demote_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
