// Lockstep of the RTL against a reference revision, in place of khoper_eq under the testbench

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

  timeunit 1ns;
  timeprecision 1ps;

  // The design drives the ports, the reference only its own copies
  logic        ref_st_busy;
  logic        ref_st_mod_8psk;
  logic        ref_st_burst_done;
  logic        ref_st_overrun;
  logic        ref_st_usf_valid;
  logic        ref_irq;
  logic        ref_sb_rd_valid;
  logic [31:0] ref_sb_rd_data;
  logic [3:0]  ref_sb_ready;
  logic        ref_reg_ack;
  logic [31:0] ref_reg_rdata;
  logic [7:0]  ref_scan_out;

  design_khoper_eq #(
    .N_LANES (N_LANES)
  ) u_design (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .smp_valid     (smp_valid),
    .smp_start     (smp_start),
    .smp_ts        (smp_ts),
    .smp_bnum      (smp_bnum),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .st_busy       (st_busy),
    .st_mod_8psk   (st_mod_8psk),
    .st_burst_done (st_burst_done),
    .st_overrun    (st_overrun),
    .st_usf_valid  (st_usf_valid),
    .irq           (irq),
    .sb_rd_req     (sb_rd_req),
    .sb_rd_ts      (sb_rd_ts),
    .sb_rd_addr    (sb_rd_addr),
    .sb_rd_valid   (sb_rd_valid),
    .sb_rd_data    (sb_rd_data),
    .sb_ready      (sb_ready),
    .sb_release    (sb_release),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  reference_khoper_eq #(
    .N_LANES (N_LANES)
  ) u_reference (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .smp_valid     (smp_valid),
    .smp_start     (smp_start),
    .smp_ts        (smp_ts),
    .smp_bnum      (smp_bnum),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .st_busy       (ref_st_busy),
    .st_mod_8psk   (ref_st_mod_8psk),
    .st_burst_done (ref_st_burst_done),
    .st_overrun    (ref_st_overrun),
    .st_usf_valid  (ref_st_usf_valid),
    .irq           (ref_irq),
    .sb_rd_req     (sb_rd_req),
    .sb_rd_ts      (sb_rd_ts),
    .sb_rd_addr    (sb_rd_addr),
    .sb_rd_valid   (ref_sb_rd_valid),
    .sb_rd_data    (ref_sb_rd_data),
    .sb_ready      (ref_sb_ready),
    .sb_release    (sb_release),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (ref_reg_ack),
    .reg_rdata     (ref_reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // Outputs of each clock, compared at its falling edge, where every flop output is settled
  logic [13:0] core_outputs;
  logic [13:0] ref_core_outputs;
  logic [69:0] fabric_outputs;
  logic [69:0] ref_fabric_outputs;

  assign core_outputs = {st_busy, st_mod_8psk, st_burst_done, st_overrun, st_usf_valid, irq,
                         scan_out};
  assign ref_core_outputs = {ref_st_busy, ref_st_mod_8psk, ref_st_burst_done, ref_st_overrun,
                             ref_st_usf_valid, ref_irq, ref_scan_out};
  assign fabric_outputs = {sb_rd_valid, sb_rd_data, sb_ready, reg_ack, reg_rdata};
  assign ref_fabric_outputs = {ref_sb_rd_valid, ref_sb_rd_data, ref_sb_ready, ref_reg_ack,
                               ref_reg_rdata};

  // The first two edges of each clock are left out, because a two-state simulation that
  // starts in reset gives the flops their reset values only at a clock edge
  int core_edges = 0;
  int fabric_edges = 0;
  int core_compared = 0;
  int fabric_compared = 0;
  int core_mismatches = 0;
  int fabric_mismatches = 0;

  always @(negedge clk_core) begin
    core_edges <= core_edges + 1;
    if (core_edges >= 2) begin
      core_compared <= core_compared + 1;
      if (core_outputs !== ref_core_outputs) begin
        core_mismatches <= core_mismatches + 1;
        if (core_mismatches < 10)
          $display("LOCKSTEP MISMATCH at %0.3f ns, clk_core outputs %h, reference %h", $realtime,
                   core_outputs, ref_core_outputs);
      end
    end
  end

  always @(negedge clk_fab) begin
    fabric_edges <= fabric_edges + 1;
    if (fabric_edges >= 2) begin
      fabric_compared <= fabric_compared + 1;
      if (fabric_outputs !== ref_fabric_outputs) begin
        fabric_mismatches <= fabric_mismatches + 1;
        if (fabric_mismatches < 10)
          $display("LOCKSTEP MISMATCH at %0.3f ns, clk_fab outputs %h, reference %h", $realtime,
                   fabric_outputs, ref_fabric_outputs);
      end
    end
  end

  final begin
    $display("LOCKSTEP compared %0d clk_core and %0d clk_fab edges, %0d mismatches", core_compared,
             fabric_compared, core_mismatches + fabric_mismatches);
  end

endmodule
