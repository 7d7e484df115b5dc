{
  "top": "khoper_eq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/reg_bridge.sv",
    "rtl/sb_port.sv",
    "rtl/derotate.sv",
    "rtl/chan_est.sv",
    "rtl/tap_rf.sv",
    "rtl/sample_feed.sv",
    "rtl/bm_lane.sv",
    "rtl/dfe_term.sv",
    "rtl/acs_merge.sv",
    "rtl/eq_trellis.sv",
    "rtl/burst_buf.sv",
    "rtl/softbit_buf.sv",
    "rtl/smp_capture.sv",
    "rtl/soft_pack.sv",
    "rtl/usf_corr.sv",
    "rtl/eq_ctrl.sv",
    "rtl/eq_regs.sv",
    "rtl/khoper_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.211,
      "target_ns": 7.211
    },
    {
      "port": "clk_fab",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "khoper_eq_tb",
    "files": [
      "tb/khoper_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=gmsk",
      "+test=8psk",
      "+test=channels",
      "+test=regs",
      "+test=block_rules",
      "+test=drop",
      "+test=ownership",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_xfer +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload +cadence=33"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/khoper_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
