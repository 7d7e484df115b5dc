// Scan shift through every chain of a layout netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FAB_CHAIN = 7;
  localparam real PERIOD_NS = 20.0;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Shift clocks, in phase
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_fab = ~clk_fab;

  khoper_eq dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_fab       (clk_fab),
    .rst_fab_n     (1'b1),
    .smp_valid     (1'b0),
    .smp_start     (1'b0),
    .smp_ts        (2'b0),
    .smp_bnum      (2'b0),
    .smp_i         (12'b0),
    .smp_q         (12'b0),
    .st_busy       (),
    .st_mod_8psk   (),
    .st_burst_done (),
    .st_overrun    (),
    .st_usf_valid  (),
    .irq           (),
    .sb_rd_req     (1'b0),
    .sb_rd_ts      (2'b0),
    .sb_rd_addr    (8'b0),
    .sb_rd_valid   (),
    .sb_rd_data    (),
    .sb_ready      (),
    .sb_release    (4'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Limits and the flow's chain lengths
  int max_length = 4096;
  int margin = 16;
  int flow_length [CHAINS];
  bit have_flow_length [CHAINS];

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("margin=%d", margin));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int length;
      name = $sformatf("flow_length%0d=%%d", chain);
      have_flow_length[chain] = $value$plusargs(name, length);
      flow_length[chain] = length;
    end
  end

  // Results of each chain
  int  measured [CHAINS];
  int  pattern_bits [CHAINS];
  int  pattern_errors [CHAINS];
  int  zero_errors [CHAINS];
  bit  finished [CHAINS];

  function automatic bit pattern_bit(int index);
    // 0110 repeated
    return index % 4 == 1 || index % 4 == 2;
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = chain == FAB_CHAIN ? clk_fab : clk_core;

    // The port is strobed at the falling edge before the next bit is driven,
    // so a bit driven at falling edge k appears at falling edge k + length.
    initial begin
      int cycle;
      int one_at;
      int pattern_start;
      logic value;

      measured[chain] = -1;

      // Flush with zeros, as long as the longest chain handled
      for (cycle = 0; cycle < max_length; cycle++) begin
        @(negedge clock);
        scan_in[chain] = 1'b0;
      end

      // Walking one, started a few cycles later on each chain so that two
      // crossed chains of one length show up as wrong lengths
      for (int wait_cycle = 0; wait_cycle < chain * 3; wait_cycle++) begin
        @(negedge clock);
        value = scan_out[chain];
        if (value !== 1'b0)
          zero_errors[chain]++;
        scan_in[chain] = 1'b0;
        cycle++;
      end
      @(negedge clock);
      value = scan_out[chain];
      if (value !== 1'b0)
        zero_errors[chain]++;
      scan_in[chain] = 1'b1;
      one_at = cycle;
      cycle++;
      while (cycle <= one_at + max_length) begin
        @(negedge clock);
        value = scan_out[chain];
        scan_in[chain] = 1'b0;
        if (value === 1'b1) begin
          measured[chain] = cycle - one_at;
          cycle++;
          break;
        end
        if (value !== 1'b0)
          zero_errors[chain]++;
        cycle++;
      end

      // 0110 pattern of the measured length plus a margin, checked at exactly that delay
      if (measured[chain] > 0) begin
        pattern_bits[chain] = measured[chain] + margin;
        pattern_start = cycle;
        while (cycle < pattern_start + pattern_bits[chain] + measured[chain]) begin
          int sent;
          int seen;
          @(negedge clock);
          value = scan_out[chain];
          sent = cycle - pattern_start;
          seen = sent - measured[chain];
          if (seen < 0 && value !== 1'b0)
            zero_errors[chain]++;
          if (seen >= 0 && value !== pattern_bit(seen))
            pattern_errors[chain]++;
          scan_in[chain] = sent < pattern_bits[chain] ? pattern_bit(sent) : 1'b0;
          cycle++;
        end
      end
      finished[chain] = 1'b1;
    end
  end

  // Verdict
  initial begin
    int failures;
    string clock_name;
    string length_text;
    string flow_text;

    for (int chain = 0; chain < CHAINS; chain++)
      wait (finished[chain]);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      clock_name = "clk_core";
      if (chain == FAB_CHAIN)
        clock_name = "clk_fab";
      length_text = "none within the limit";
      if (measured[chain] > 0)
        length_text = $sformatf("%0d", measured[chain]);
      flow_text = "not given";
      if (have_flow_length[chain])
        flow_text = $sformatf("%0d", flow_length[chain]);
      good = measured[chain] > 0 && zero_errors[chain] == 0 && pattern_errors[chain] == 0
             && have_flow_length[chain] && measured[chain] == flow_length[chain];
      if (good) begin
        $display("chain %0d on %s: length %s, flow %s, stray bits %0d, pattern %0d of %0d bits wrong: ok",
                 chain, clock_name, length_text, flow_text, zero_errors[chain], pattern_errors[chain],
                 pattern_bits[chain]);
      end else begin
        $display("chain %0d on %s: length %s, flow %s, stray bits %0d, pattern %0d of %0d bits wrong: FAIL",
                 chain, clock_name, length_text, flow_text, zero_errors[chain], pattern_errors[chain],
                 pattern_bits[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
