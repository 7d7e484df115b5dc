// Behavioural model of the kit's latch-based clock gate with test enable, for RTL simulation
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // The latch is open while CLK is low, so the enable cannot change during the high phase
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
