rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/clk_gate.sv
rtl/reg_bridge.sv
rtl/sb_port.sv
rtl/derotate.sv
rtl/chan_est.sv
rtl/tap_rf.sv
rtl/sample_feed.sv
rtl/bm_lane.sv
rtl/dfe_term.sv
rtl/acs_merge.sv
rtl/eq_trellis.sv
rtl/burst_buf.sv
rtl/softbit_buf.sv
rtl/smp_capture.sv
rtl/soft_pack.sv
rtl/usf_corr.sv
rtl/eq_ctrl.sv
rtl/eq_regs.sv
rtl/khoper_eq.sv
