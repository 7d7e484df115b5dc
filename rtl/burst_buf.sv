// Burst buffer: single-port 256 x 32 SRAM with registered read data

module burst_buf (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] sram_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The macro's output changes only at an edge that takes a read, so the read
  // data flops load only in the cycle after one. From the first read on they
  // hold what a free clock would have given them.
  logic read_issued;
  logic clk_read;

  always_ff @(posedge clk) begin
    read_issued <= en & ~we;
  end

  clk_gate u_gate_read (
    .clk     (clk),
    .en      (read_issued),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  // The access takes most of the cycle, so the output goes into flops with
  // nothing in front of them. These flops are placed at the macro pins.
  always_ff @(posedge clk_read) begin
    rdata <= sram_dout;
  end

endmodule
