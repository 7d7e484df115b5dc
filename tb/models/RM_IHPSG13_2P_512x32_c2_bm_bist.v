// Behavioural model of the kit's 2P 512x32 SRAM with its slow-corner read delay, for RTL and netlist simulation
`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output reg [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output reg [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Read data comes this long after the clock edge, the Liberty's slow-corner clock-to-output
  // of 6.86 ns rounded up past one core period. Until then the output shows the complement of
  // the word, so that a capture one core cycle after the read takes wrong data even in a
  // two-state simulator. This is what the derivative's two-cycle read relies on.
  localparam real ReadDelayA = 9.0;
  localparam real ReadDelayB = 6.9;

  reg [31:0] memory [0:511];

  // BIST inputs take over a port while its BIST enable is high
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  reg [31:0] a_word;
  reg [31:0] b_word;

  // Port A
  always @(posedge a_clk) begin
    if (a_men && (a_wen || a_ren)) begin
      a_word = a_wen ? (memory[a_addr] & ~a_bm) | (a_din & a_bm) : memory[a_addr];
      if (a_wen)
        memory[a_addr] <= a_word;
      if (a_ren) begin
        A_DOUT <= ~a_word;
        A_DOUT <= #(ReadDelayA) a_word;
      end
    end
  end

  // Port B
  always @(posedge b_clk) begin
    if (b_men && (b_wen || b_ren)) begin
      b_word = b_wen ? (memory[b_addr] & ~b_bm) | (b_din & b_bm) : memory[b_addr];
      if (b_wen)
        memory[b_addr] <= b_word;
      if (b_ren) begin
        B_DOUT <= ~b_word;
        B_DOUT <= #(ReadDelayB) b_word;
      end
    end
  end

endmodule
