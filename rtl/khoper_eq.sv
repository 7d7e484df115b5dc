// Khoper-EQ top level: EDGE burst equalizer and blind USF detector

module khoper_eq #(
  parameter int N_LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [1:0]  smp_ts,
  input  logic [1:0]  smp_bnum,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        st_busy,
  output logic        st_mod_8psk,
  output logic        st_burst_done,
  output logic        st_overrun,
  output logic        st_usf_valid,
  output logic        irq,
  input  logic        sb_rd_req,
  input  logic [1:0]  sb_rd_ts,
  input  logic [7:0]  sb_rd_addr,
  output logic        sb_rd_valid,
  output logic [31:0] sb_rd_data,
  output logic [3:0]  sb_ready,
  input  logic [3:0]  sb_release,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic fab_rst_n;
  logic core_rst_in_fab_n;
  logic fab_rst_in_core_n;

  rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_n)
  );

  rst_sync u_rst_core_in_fab (
    .clk       (clk_fab),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_in_fab_n)
  );

  rst_sync u_rst_fab_in_core (
    .clk       (clk_core),
    .rst_n_in  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_in_core_n)
  );

  // Gated clock of the trellis
  logic gate_en;
  logic gate_test;
  logic clk_eq;

  // Every gate passes the clock while scan_en shifts the chains. In capture the gates follow
  // their own enables, so that scan observes the enable logic too.
  assign gate_test = scan_en;

  // The trellis clock also runs in reset, because a simulation that starts with the reset
  // asserted applies it to the trellis only at a clock edge.
  clk_gate u_eq_gate (
    .clk     (clk_core),
    .en      (gate_en || !core_rst_n),
    .test_en (gate_test),
    .gclk    (clk_eq)
  );

  // Register bridge
  logic        bus_req;
  logic        bus_we;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;

  reg_bridge u_reg_bridge (
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_n),
    .core_rst_in_fab_n (core_rst_in_fab_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .test_en           (gate_test),
    .fab_rst_in_core_n (fab_rst_in_core_n),
    .bus_req           (bus_req),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata)
  );

  // Sample capture
  logic         cfg_enable;
  logic [1:0]   cap_wr_en;
  logic [7:0]   cap_wr_addr;
  logic [31:0]  cap_wr_data;
  logic         burst_valid;
  logic         burst_buf;
  logic [1:0]   burst_ts;
  logic [1:0]   burst_bnum;
  logic         burst_take;
  logic         burst_reject;
  logic         release_buf;
  logic         release_id;
  logic [3:0]   buf_state;
  logic         ev_drop;

  smp_capture u_capture (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (gate_test),
    .enable      (cfg_enable),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .smp_ts      (smp_ts),
    .smp_bnum    (smp_bnum),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .wr_en       (cap_wr_en),
    .wr_addr     (cap_wr_addr),
    .wr_data     (cap_wr_data),
    .burst_valid (burst_valid),
    .burst_buf   (burst_buf),
    .burst_ts    (burst_ts),
    .burst_bnum  (burst_bnum),
    .take        (burst_take),
    .reject      (burst_reject),
    .release_buf (release_buf),
    .release_id  (release_id),
    .buf_state   (buf_state),
    .drop        (ev_drop)
  );

  // Burst buffers, written by the capture and read by the estimator or the trellis
  logic        eq_buf;
  logic        est_rd_en;
  logic [7:0]  est_rd_addr;
  logic        tr_rd_en;
  logic [7:0]  tr_rd_addr;
  logic        eq_rd_en;
  logic [7:0]  eq_rd_addr;
  logic [31:0] eq_rd_data;
  logic [31:0] bb_rdata [2];
  logic [1:0]  bb_en;
  logic [7:0]  bb_addr [2];

  assign eq_rd_en = est_rd_en | tr_rd_en;
  assign eq_rd_addr = est_rd_en ? est_rd_addr : tr_rd_addr;

  assign bb_en[0] = cap_wr_en[0] | (eq_rd_en & (eq_buf == 1'b0));
  assign bb_en[1] = cap_wr_en[1] | (eq_rd_en & (eq_buf == 1'b1));
  assign bb_addr[0] = cap_wr_en[0] ? cap_wr_addr : eq_rd_addr;
  assign bb_addr[1] = cap_wr_en[1] ? cap_wr_addr : eq_rd_addr;

  burst_buf u_burst_buf0 (
    .clk     (clk_core),
    .test_en (gate_test),
    .en      (bb_en[0]),
    .we      (cap_wr_en[0]),
    .addr    (bb_addr[0]),
    .wdata   (cap_wr_data),
    .rdata   (bb_rdata[0])
  );

  burst_buf u_burst_buf1 (
    .clk     (clk_core),
    .test_en (gate_test),
    .en      (bb_en[1]),
    .we      (cap_wr_en[1]),
    .addr    (bb_addr[1]),
    .wdata   (cap_wr_data),
    .rdata   (bb_rdata[1])
  );

  assign eq_rd_data = eq_buf ? bb_rdata[1] : bb_rdata[0];

  // Channel estimator
  logic        est_start;
  logic        fwd_start;
  logic [25:0] burst_tsc;
  logic        tf_we0;
  logic        tf_we1;
  logic [4:0]  tf_waddr0;
  logic [4:0]  tf_waddr1;
  logic [19:0] tf_wdata0;
  logic [19:0] tf_wdata1;
  logic        est_done;
  logic        est_mod_8psk;
  logic [2:0]  est_offset;
  logic [2:0]  est_fwd_offset;
  logic [27:0] est_resid_gmsk;
  logic [27:0] est_resid_8psk;

  chan_est u_chan_est (
    .clk_free   (clk_core),
    .clock_on   (gate_en),
    .test_en    (gate_test),
    .rst_n      (core_rst_n),
    .est_start  (est_start),
    .fwd_start  (fwd_start),
    .tsc        (burst_tsc),
    .rd_en      (est_rd_en),
    .rd_addr    (est_rd_addr),
    .rd_data    (eq_rd_data),
    .tf_we0     (tf_we0),
    .tf_we1     (tf_we1),
    .tf_waddr0  (tf_waddr0),
    .tf_waddr1  (tf_waddr1),
    .tf_wdata0  (tf_wdata0),
    .tf_wdata1  (tf_wdata1),
    .done       (est_done),
    .mod_8psk   (est_mod_8psk),
    .offset     (est_offset),
    .fwd_offset (est_fwd_offset),
    .resid_gmsk (est_resid_gmsk),
    .resid_8psk (est_resid_8psk)
  );

  // Trellis
  logic               tr_start;
  logic               tr_dir_fwd;
  logic [3:0]         burst_bm_shift;
  logic               rb_req;
  logic [4:0]         rb_addr;
  logic               rb_done;
  logic [19:0]        rb_data;
  logic               soft_valid;
  logic [8:0]         soft_index;
  logic signed [19:0] soft_diff;
  logic               tr_done;

  eq_trellis #(
    .N_LANES (N_LANES)
  ) u_trellis (
    .clk        (clk_eq),
    .clk_free   (clk_core),
    .clock_on   (gate_en),
    .test_en    (gate_test),
    .rst_n      (core_rst_n),
    .start      (tr_start),
    .dir_fwd    (tr_dir_fwd),
    .mod_8psk   (est_mod_8psk),
    .offset     (est_offset),
    .fwd_offset (est_fwd_offset),
    .tsc        (burst_tsc),
    .bm_shift   (burst_bm_shift),
    .rd_en      (tr_rd_en),
    .rd_addr    (tr_rd_addr),
    .rd_data    (eq_rd_data),
    .tf_we0     (tf_we0),
    .tf_we1     (tf_we1),
    .tf_waddr0  (tf_waddr0),
    .tf_waddr1  (tf_waddr1),
    .tf_wdata0  (tf_wdata0),
    .tf_wdata1  (tf_wdata1),
    .rb_req     (rb_req),
    .rb_addr    (rb_addr),
    .rb_done    (rb_done),
    .rb_data    (rb_data),
    .soft_valid (soft_valid),
    .soft_index (soft_index),
    .soft_diff  (soft_diff),
    .done       (tr_done)
  );

  // Soft-bit packer
  logic        pack_start;
  logic [1:0]  pack_ts;
  logic [1:0]  pack_bnum;
  logic [3:0]  burst_soft_shift;
  logic        pack_half_end;
  logic        pack_finish;
  logic        pack_done;
  logic        pack_wr_en;
  logic [1:0]  pack_wr_ts;
  logic [7:0]  pack_wr_addr;
  logic [31:0] pack_wr_data;
  logic [31:0] pack_wr_mask;

  soft_pack u_soft_pack (
    .clk        (clk_core),
    .test_en    (gate_test),
    .rst_n      (core_rst_n),
    .start      (pack_start),
    .ts         (pack_ts),
    .bnum       (pack_bnum),
    .mod_8psk   (est_mod_8psk),
    .soft_shift (burst_soft_shift),
    .soft_valid (soft_valid),
    .soft_index (soft_index),
    .soft_diff  (soft_diff),
    .half_end   (pack_half_end),
    .finish     (pack_finish),
    .done       (pack_done),
    .wr_en      (pack_wr_en),
    .wr_ts      (pack_wr_ts),
    .wr_addr    (pack_wr_addr),
    .wr_data    (pack_wr_data),
    .wr_mask    (pack_wr_mask)
  );

  // USF correlator
  logic        usf_start;
  logic [1:0]  usf_ts;
  logic        usf_family;
  logic [3:0]  usf_mods;
  logic [5:0]  usf_len;
  logic [5:0]  tbl_index;
  logic [10:0] tbl_pos;
  logic [7:0]  tbl_cw_bits;
  logic        usf_rd_en;
  logic [7:0]  usf_rd_addr;
  logic [31:0] usf_rd_data;
  logic        usf_done;
  logic [2:0]  usf_value;
  logic [11:0] usf_margin;

  // The correlator runs only after the packer has finished, on the same timeslot
  assign usf_ts = pack_ts;

  usf_corr u_usf_corr (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (gate_test),
    .start       (usf_start),
    .ts          (usf_ts),
    .family      (usf_family),
    .mods        (usf_mods),
    .usf_len     (usf_len),
    .tbl_index   (tbl_index),
    .tbl_pos     (tbl_pos),
    .tbl_cw_bits (tbl_cw_bits),
    .rd_en       (usf_rd_en),
    .rd_addr     (usf_rd_addr),
    .rd_data     (usf_rd_data),
    .done        (usf_done),
    .usf         (usf_value),
    .margin      (usf_margin)
  );

`ifdef KHOPER_SB512
  // Soft-bit buffer pairs: timeslot bit 1 picks the macro and bit 0 is its address bit 8
  logic [3:0]  sb_b_en;
  logic [7:0]  sb_b_addr;
  logic [31:0] sb_b_rdata [4];
  logic [1:0]  pair_a_en;
  logic [1:0]  pair_a_ts;
  logic [8:0]  pair_a_addr;
  logic [31:0] pair_a_rdata [2];
  logic [1:0]  pair_b_en;
  logic [8:0]  pair_b_addr [2];
  logic [31:0] pair_b_rdata [2];

  // Port A, shared by the packer and the correlator
  assign pair_a_ts = pack_wr_en ? pack_wr_ts : usf_ts;
  assign pair_a_addr = {pair_a_ts[0], pack_wr_en ? pack_wr_addr : usf_rd_addr};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pair_a_en[m] = (pack_wr_en && (pack_wr_ts[1] == 1'(m))) || (usf_rd_en && (usf_ts[1] == 1'(m)));
    end
  end

  assign usf_rd_data = pair_a_rdata[usf_ts[1]];

  // Port B. The port's timeslot enables are one-hot, so a macro takes one read at a time.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pair_b_en[m] = sb_b_en[2*m] | sb_b_en[2*m+1];
      pair_b_addr[m] = {sb_b_en[2*m+1], sb_b_addr};
      sb_b_rdata[2*m] = pair_b_rdata[m];
      sb_b_rdata[2*m+1] = pair_b_rdata[m];
    end
  end

  softbit_pair u_sb_pair0 (
    .clk_a   (clk_core),
    .test_en (gate_test),
    .a_en    (pair_a_en[0]),
    .a_we    (pack_wr_en),
    .a_addr  (pair_a_addr),
    .a_wdata (pack_wr_data),
    .a_mask  (pack_wr_mask),
    .a_rdata (pair_a_rdata[0]),
    .clk_b   (clk_fab),
    .b_en    (pair_b_en[0]),
    .b_addr  (pair_b_addr[0]),
    .b_rdata (pair_b_rdata[0])
  );

  softbit_pair u_sb_pair1 (
    .clk_a   (clk_core),
    .test_en (gate_test),
    .a_en    (pair_a_en[1]),
    .a_we    (pack_wr_en),
    .a_addr  (pair_a_addr),
    .a_wdata (pack_wr_data),
    .a_mask  (pack_wr_mask),
    .a_rdata (pair_a_rdata[1]),
    .clk_b   (clk_fab),
    .b_en    (pair_b_en[1]),
    .b_addr  (pair_b_addr[1]),
    .b_rdata (pair_b_rdata[1])
  );
`else
  // Soft-bit buffers, port A shared by the packer and the correlator
  logic [3:0]  sb_a_en;
  logic [7:0]  sb_a_addr;
  logic [31:0] sb_a_rdata [4];
  logic [3:0]  sb_b_en;
  logic [7:0]  sb_b_addr;
  logic [31:0] sb_b_rdata [4];

  assign sb_a_addr = pack_wr_en ? pack_wr_addr : usf_rd_addr;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sb_a_en[t] = (pack_wr_en && (pack_wr_ts == 2'(t))) || (usf_rd_en && (usf_ts == 2'(t)));
    end
  end

  assign usf_rd_data = sb_a_rdata[usf_ts];

  softbit_buf u_sb_buf0 (
    .clk_a   (clk_core),
    .test_en (gate_test),
    .a_en    (sb_a_en[0]),
    .a_we    (pack_wr_en),
    .a_addr  (sb_a_addr),
    .a_wdata (pack_wr_data),
    .a_mask  (pack_wr_mask),
    .a_rdata (sb_a_rdata[0]),
    .clk_b   (clk_fab),
    .b_en    (sb_b_en[0]),
    .b_addr  (sb_b_addr),
    .b_rdata (sb_b_rdata[0])
  );

  softbit_buf u_sb_buf1 (
    .clk_a   (clk_core),
    .test_en (gate_test),
    .a_en    (sb_a_en[1]),
    .a_we    (pack_wr_en),
    .a_addr  (sb_a_addr),
    .a_wdata (pack_wr_data),
    .a_mask  (pack_wr_mask),
    .a_rdata (sb_a_rdata[1]),
    .clk_b   (clk_fab),
    .b_en    (sb_b_en[1]),
    .b_addr  (sb_b_addr),
    .b_rdata (sb_b_rdata[1])
  );

  softbit_buf u_sb_buf2 (
    .clk_a   (clk_core),
    .test_en (gate_test),
    .a_en    (sb_a_en[2]),
    .a_we    (pack_wr_en),
    .a_addr  (sb_a_addr),
    .a_wdata (pack_wr_data),
    .a_mask  (pack_wr_mask),
    .a_rdata (sb_a_rdata[2]),
    .clk_b   (clk_fab),
    .b_en    (sb_b_en[2]),
    .b_addr  (sb_b_addr),
    .b_rdata (sb_b_rdata[2])
  );

  softbit_buf u_sb_buf3 (
    .clk_a   (clk_core),
    .test_en (gate_test),
    .a_en    (sb_a_en[3]),
    .a_we    (pack_wr_en),
    .a_addr  (sb_a_addr),
    .a_wdata (pack_wr_data),
    .a_mask  (pack_wr_mask),
    .a_rdata (sb_a_rdata[3]),
    .clk_b   (clk_fab),
    .b_en    (sb_b_en[3]),
    .b_addr  (sb_b_addr),
    .b_rdata (sb_b_rdata[3])
  );
`endif

  // Soft-bit read port and ownership handshakes
  logic [3:0] handover;
  logic [3:0] takeback;
  logic [3:0] sb_busy;
  logic [3:0] takeback_done;
  logic [3:0] takeback_overrun;
  logic [3:0] release_seen;
  logic       fab_active;

  sb_port u_sb_port (
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_n),
    .core_rst_in_fab_n (core_rst_in_fab_n),
    .sb_rd_req         (sb_rd_req),
    .sb_rd_ts          (sb_rd_ts),
    .sb_rd_addr        (sb_rd_addr),
    .sb_rd_valid       (sb_rd_valid),
    .sb_rd_data        (sb_rd_data),
    .sb_ready          (sb_ready),
    .sb_release        (sb_release),
    .b_en              (sb_b_en),
    .b_addr            (sb_b_addr),
    .b_rdata           (sb_b_rdata),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .test_en           (gate_test),
    .fab_active        (fab_active),
    .handover          (handover),
    .takeback          (takeback),
    .busy              (sb_busy),
    .takeback_done     (takeback_done),
    .takeback_overrun  (takeback_overrun),
    .release_seen      (release_seen)
  );

  // Sequencer
  logic [3:0]   cfg_bm_shift;
  logic [3:0]   cfg_soft_shift;
  logic [103:0] cfg_tsc;
  logic [5:0]   cfg_usf_len_gmsk;
  logic [5:0]   cfg_usf_len_8psk;
  logic         rb_pending;
  logic         classified;
  logic [1:0]   class_ts;
  logic [1:0]   class_bnum;
  logic         result_we;
  logic         result_clear;
  logic [1:0]   result_ts;
  logic [20:0]  result_value;
  logic [3:0]   owner;
  logic [3:0]   collect;
  logic [7:0]   expect_bnum;
  logic         ev_discard;

  eq_ctrl u_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_en          (gate_test),
    .fab_rst_n        (fab_rst_in_core_n),
    .fab_active       (fab_active),
    .burst_valid      (burst_valid),
    .burst_buf        (burst_buf),
    .burst_ts         (burst_ts),
    .burst_bnum       (burst_bnum),
    .take             (burst_take),
    .reject           (burst_reject),
    .release_buf      (release_buf),
    .release_id       (release_id),
    .eq_buf           (eq_buf),
    .cfg_bm_shift     (cfg_bm_shift),
    .cfg_soft_shift   (cfg_soft_shift),
    .cfg_tsc          (cfg_tsc),
    .cfg_usf_len_gmsk (cfg_usf_len_gmsk),
    .cfg_usf_len_8psk (cfg_usf_len_8psk),
    .est_start        (est_start),
    .fwd_start        (fwd_start),
    .tsc              (burst_tsc),
    .est_done         (est_done),
    .est_mod_8psk     (est_mod_8psk),
    .est_resid_gmsk   (est_resid_gmsk),
    .est_resid_8psk   (est_resid_8psk),
    .tr_start         (tr_start),
    .tr_dir_fwd       (tr_dir_fwd),
    .bm_shift         (burst_bm_shift),
    .tr_done          (tr_done),
    .pack_start       (pack_start),
    .pack_ts          (pack_ts),
    .pack_bnum        (pack_bnum),
    .soft_shift       (burst_soft_shift),
    .pack_half_end    (pack_half_end),
    .pack_finish      (pack_finish),
    .pack_done        (pack_done),
    .usf_start        (usf_start),
    .usf_family       (usf_family),
    .usf_mods         (usf_mods),
    .usf_len          (usf_len),
    .usf_done         (usf_done),
    .usf_value        (usf_value),
    .usf_margin       (usf_margin),
    .handover         (handover),
    .takeback         (takeback),
    .sb_busy          (sb_busy),
    .takeback_done    (takeback_done),
    .takeback_overrun (takeback_overrun),
    .release_seen     (release_seen),
    .rb_pending       (rb_pending),
    .gate_en          (gate_en),
    .classified       (classified),
    .class_ts         (class_ts),
    .class_bnum       (class_bnum),
    .result_we        (result_we),
    .result_clear     (result_clear),
    .result_ts        (result_ts),
    .result_value     (result_value),
    .owner            (owner),
    .collect          (collect),
    .expect_bnum      (expect_bnum),
    .st_busy          (st_busy),
    .st_mod_8psk      (st_mod_8psk),
    .st_burst_done    (st_burst_done),
    .st_overrun       (st_overrun),
    .st_usf_valid     (st_usf_valid),
    .ev_discard       (ev_discard)
  );

  // Register bank
  logic [4:0] events;

  assign events = {ev_discard, ev_drop, st_overrun, st_usf_valid, st_burst_done};

  eq_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_en        (gate_test),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_rdata      (bus_rdata),
    .rb_pending     (rb_pending),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_done        (rb_done),
    .rb_data        (rb_data),
    .events         (events),
    .irq            (irq),
    .st_busy        (st_busy),
    .buf_state      (buf_state),
    .owner          (owner),
    .collect        (collect),
    .expect_bnum    (expect_bnum),
    .classified     (classified),
    .class_ts       (class_ts),
    .class_bnum     (class_bnum),
    .class_mod_8psk (est_mod_8psk),
    .class_offset   (est_offset),
    .resid_gmsk     (est_resid_gmsk),
    .resid_8psk     (est_resid_8psk),
    .result_we      (result_we),
    .result_clear   (result_clear),
    .result_ts      (result_ts),
    .result_value   (result_value),
    .family         (usf_family),
    .tbl_index      (tbl_index),
    .tbl_pos        (tbl_pos),
    .tbl_cw_bits    (tbl_cw_bits),
    .enable         (cfg_enable),
    .bm_shift       (cfg_bm_shift),
    .soft_shift     (cfg_soft_shift),
    .tsc            (cfg_tsc),
    .usf_len_gmsk   (cfg_usf_len_gmsk),
    .usf_len_8psk   (cfg_usf_len_8psk)
  );

`ifdef KHOPER_SB512
  // Soft-bit ownership at the macro pins
  // The two ports of a pair have no conflict handling, so each may only touch a timeslot that
  // its own side owns. The fabric side holds timeslot t from sb_ready[t] until its release or
  // take-back has drained, and the core counts it as the decoder's while owner[t] is set. The
  // checks wait for the reset ports too, because the synchronized resets start unknown.
  for (genvar t = 0; t < 4; t++) begin : g_ownership
    port_a_owner: assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_rst_n)
        pair_a_en[t / 2] && pair_a_addr[8] == 1'(t % 2) |-> !owner[t])
      else $error("khoper_eq: port A accesses timeslot %0d, which the core counts as the decoder's", t);

    port_b_owner: assert property (@(posedge clk_fab) disable iff (!rst_fab_n || !fab_rst_n || !core_rst_in_fab_n)
        pair_b_en[t / 2] && pair_b_addr[t / 2][8] == 1'(t % 2)
        |-> sb_ready[t] || u_sb_port.release_drain1[t] || u_sb_port.release_drain2[t]
            || u_sb_port.takeback_active[t])
      else $error("khoper_eq: port B reads timeslot %0d, which the fabric side does not hold", t);

    // The hand-over is checked at the edges of both clocks, since a gap that opens at a core
    // edge and closes at a fabric edge may hold no core edge
    handover_core: assert property (@(posedge clk_core)
        disable iff (!rst_core_n || !rst_fab_n || !core_rst_n || !core_rst_in_fab_n)
        sb_ready[t] || u_sb_port.release_drain1[t] || u_sb_port.release_drain2[t]
        || u_sb_port.takeback_active[t] |-> owner[t])
      else $error("khoper_eq: the fabric side holds timeslot %0d, which the core counts as its own", t);

    handover_fabric: assert property (@(posedge clk_fab)
        disable iff (!rst_core_n || !rst_fab_n || !core_rst_n || !core_rst_in_fab_n)
        sb_ready[t] || u_sb_port.release_drain1[t] || u_sb_port.release_drain2[t]
        || u_sb_port.takeback_active[t] |-> owner[t])
      else $error("khoper_eq: the fabric side holds timeslot %0d, which the core counts as its own", t);
  end
`endif

endmodule
