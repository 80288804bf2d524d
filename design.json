{
  "top": "ordesa_mce",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_sched_pkg.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_core_reset.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_cfg_field.sv",
    "rtl/mce_sram.sv",
    "rtl/mce_bank.sv",
    "rtl/mce_xbar.sv",
    "rtl/mce_adder.sv",
    "rtl/mce_mac.sv",
    "rtl/mce_lane.sv",
    "rtl/mce_sched.sv",
    "rtl/mce_reduce.sv",
    "rtl/mce_out.sv",
    "rtl/mce_ring.sv",
    "rtl/mce_regs.sv",
    "rtl/ordesa_mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ordesa_mce_tb",
    "files": [
      "tb/ordesa_mce_tb_pkg.sv",
      "tb/ordesa_mce_tb_node.sv",
      "tb/ordesa_mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=isolated +seed=2",
      "+test=pairs +seed=3",
      "+test=edges +seed=4",
      "+test=ring +seed=5",
      "+test=reset +seed=6",
      "+test=reset_write +seed=7",
      "+test=reset_read +seed=8",
      "+test=reset_map +seed=9",
      "+test=reset_commit,switch +seed=10",
      "+test=reset +seed=11",
      "+test=reset_write,reset_lane +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mce_fixed.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pose",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
