// Soft-bit buffer pair: dual-port 512 x 32 SRAM for two timeslots, port A on the core clock, port B read-only on the fabric clock

module softbit_pair (
  input  logic        clk_a,
  input  logic        test_en,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_mask,
  output logic [31:0] a_rdata,
  input  logic        clk_b,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk_a),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (a_en & ~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Port A read data into flops at the macro pins, two cycles after the read edge.
  // The 512-word macro's clock-to-output does not fit one core cycle, so the path from
  // A_CLK to these flops is a multicycle path of two. It holds only because no read edge
  // comes in between, which the correlator ensures and asserts.
  logic a_read;
  logic a_read_issued;
  logic a_read_settled;
  logic capture;
  logic clk_read;

  assign a_read = a_en & ~a_we;

  always_ff @(posedge clk_a) begin
    a_read_issued  <= a_read;
    a_read_settled <= a_read_issued;
  end

  assign capture = a_read_settled;

  clk_gate u_gate_read (
    .clk     (clk_a),
    .en      (capture),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  // The constraints' multicycle path of two holds only for these two rules
  read_gap: assert property (@(posedge clk_a) a_read |=> !a_read)
    else $error("softbit_pair: port A reads in consecutive cycles");
  read_issue: assert property (@(posedge clk_a) a_read |=> a_read_issued)
    else $error("softbit_pair: port A read not captured on the second edge after it");
  read_capture: assert property (@(posedge clk_a) a_read_issued |=> capture)
    else $error("softbit_pair: port A read not captured on the second edge after it");

  always_ff @(posedge clk_read) begin
    a_rdata <= a_dout;
  end

endmodule
