{
  "top": "ofd",
  "files": [
    "build/ofd-eco/src/rtl/ofd_sync.v",
    "build/ofd-eco/src/rtl/ofd_clock_gate.v",
    "build/ofd-eco/src/rtl/ofd_clock_ctrl.v",
    "build/ofd-eco/src/rtl/ofd_reg_port.v",
    "build/ofd-eco/src/rtl/ofd_regs.v",
    "build/ofd-eco/src/rtl/ofd_ingress.v",
    "build/ofd-eco/src/rtl/ofd_coord.v",
    "build/ofd-eco/src/rtl/ofd_sched.v",
    "build/ofd-eco/src/rtl/ofd_sram_bank.v",
    "build/ofd-eco/src/rtl/ofd_store.v",
    "build/ofd-eco/src/rtl/ofd_patch.v",
    "build/ofd-eco/src/rtl/ofd_xbar.v",
    "build/ofd-eco/src/rtl/ofd_lane.v",
    "build/ofd-eco/src/rtl/ofd_collect.v",
    "build/ofd-eco/src/rtl/ofd_egress.v",
    "build/ofd-eco/src/rtl/ofd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ofd_tb",
    "files": ["build/ofd-eco/src/tb/models/fakeram_256x128.v", "build/ofd-eco/src/tb/ofd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=latency",
      "+test=framing",
      "+test=registers",
      "+test=reset_core +seed=4",
      "+test=reset_reg +seed=5",
      "+test=reset_both +seed=6",
      "+test=idle",
      "+test=stale",
      "+test=stop_on_error",
      "+test=stop_recovery",
      "+test=stop_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofd_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "step_cycles_per_ideal", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
