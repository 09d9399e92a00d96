{
  "top": "fam",
  "files": [
    "rtl/fam_sync.sv",
    "rtl/fam_clock_mux.sv",
    "rtl/fam_clock_gate.sv",
    "rtl/fam_sram_256x64.sv",
    "rtl/fam_sram_256x128.sv",
    "rtl/fam_sram_128x64.sv",
    "rtl/fam_clocks.sv",
    "rtl/fam_ingress.sv",
    "rtl/fam_xlate.sv",
    "rtl/fam_stripe.sv",
    "rtl/fam_linkstate.sv",
    "rtl/fam_credit.sv",
    "rtl/fam_hold.sv",
    "rtl/fam_egress.sv",
    "rtl/fam_regs.sv",
    "rtl/fam.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fam_tb",
    "files": ["tb/fam_model.sv", "tb/fam_scoreboard.sv", "tb/fam_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_cfg",
      "+test=divider",
      "+test=tables",
      "+test=credits",
      "+test=ports",
      "+test=disable",
      "+test=error_burst",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fam_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fam_func.sdc"]},
  "goal": {"figure": "bench_throughput_milli", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
