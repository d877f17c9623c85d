{
  "top": "aligner",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_512x16.sv",
    "rtl/sram_tp_512x16.sv",
    "rtl/err_hist.sv",
    "rtl/median_scale.sv",
    "rtl/weight.sv",
    "rtl/mac_cell.sv",
    "rtl/mac_array.sv",
    "rtl/ldl_solver.sv",
    "rtl/ahb_slave.sv",
    "rtl/bridge_core.sv",
    "rtl/reg_file.sv",
    "rtl/ahb_regs.sv",
    "rtl/aligner_ctrl.sv",
    "rtl/aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ahb_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aligner_tb",
    "files": [
      "tb/ahb_other_slave.sv",
      "tb/aligner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=extremes",
      "+test=ahb +seed=1",
      "+test=ahb +seed=2",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ahb_reset +seed=1",
      "+test=ahb_reset +seed=2",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aligner_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
