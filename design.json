{
  "top": "dme",
  "files": [
    "rtl/dme_sync.sv",
    "rtl/dme_reset_sync.sv",
    "rtl/dme_icg.sv",
    "rtl/dme_rf_32x46.sv",
    "rtl/dme_rf_128x64.sv",
    "rtl/dme_secded_dec.sv",
    "rtl/dme_ingress.sv",
    "rtl/dme_staging.sv",
    "rtl/dme_intake.sv",
    "rtl/dme_tracker.sv",
    "rtl/dme_snoop.sv",
    "rtl/dme_egress.sv",
    "rtl/dme_l2_if.sv",
    "rtl/dme_regs.sv",
    "rtl/dme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/dme_line_pkg.sv",
      "tb/dme_ref_pkg.sv",
      "tb/dme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ecc",
      "+test=races",
      "+test=hints,credits,credit_floor,wb_rate,grant_starve",
      "+test=registers",
      "+test=prot_irq +period_ns=1.0",
      "+test=port_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dme_ref_pkg.sv",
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
