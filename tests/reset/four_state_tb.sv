// Control outputs known after reset from an all-X start

`timescale 1ns/1ps

module four_state_tb;

  localparam int CONTROLS = 10;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_fab_n = 1'bx;
  logic        st_busy;
  logic        st_mod_8psk;
  logic        st_burst_done;
  logic        st_overrun;
  logic        st_usf_valid;
  logic        irq;
  logic        sb_rd_valid;
  logic [31:0] sb_rd_data;
  logic [3:0]  sb_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  khoper_eq dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .smp_valid     (1'b0),
    .smp_start     (1'b0),
    .smp_ts        (2'b0),
    .smp_bnum      (2'b0),
    .smp_i         (12'b0),
    .smp_q         (12'b0),
    .st_busy       (st_busy),
    .st_mod_8psk   (st_mod_8psk),
    .st_burst_done (st_burst_done),
    .st_overrun    (st_overrun),
    .st_usf_valid  (st_usf_valid),
    .irq           (irq),
    .sb_rd_req     (1'b0),
    .sb_rd_ts      (2'b0),
    .sb_rd_addr    (8'b0),
    .sb_rd_valid   (sb_rd_valid),
    .sb_rd_data    (sb_rd_data),
    .sb_ready      (sb_ready),
    .sb_release    (4'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // Functional clocks, the fabric one offset so that edges never coincide
  real core_period = 7.211;
  real fab_period = 9.615;

  initial forever begin
    #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #1.41421;
    forever #(fab_period / 2) clk_fab = ~clk_fab;
  end

  // Control outputs by name
  string names [CONTROLS] = '{"st_busy", "st_mod_8psk", "st_burst_done", "st_overrun",
                             "st_usf_valid", "irq", "sb_rd_valid", "sb_ready", "reg_ack",
                             "scan_out"};

  int widths [CONTROLS] = '{1, 1, 1, 1, 1, 1, 1, 4, 1, 8};

  function automatic string control_text(int index);
    logic [7:0] value;
    string text;

    value = control(index);
    text = "";
    for (int bit_index = widths[index] - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  function automatic bit unknown(int index);
    logic [7:0] value;

    value = control(index);
    return $isunknown(value);
  endfunction

  function automatic logic [7:0] control(int index);
    case (index)
      0: return {7'b0, st_busy};
      1: return {7'b0, st_mod_8psk};
      2: return {7'b0, st_burst_done};
      3: return {7'b0, st_overrun};
      4: return {7'b0, st_usf_valid};
      5: return {7'b0, irq};
      6: return {7'b0, sb_rd_valid};
      7: return {4'b0, sb_ready};
      8: return {7'b0, reg_ack};
      default: return scan_out;
    endcase
  endfunction

  // Reset from power-up, then release each side at its own time
  real assert_ns = 5.0;
  real hold_ns = 60.0;
  real fab_lag_ns = 3.3;
  int  settle_cycles = 6;
  int  window_cycles = 2000;
  bit  window = 1'b0;

  int  unknown_samples [CONTROLS];
  real first_unknown [CONTROLS];
  real known_from [CONTROLS];
  int  samples = 0;

  initial begin
    void'($value$plusargs("hold_ns=%f", hold_ns));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1.0;
      known_from[index] = -1.0;
    end

    #assert_ns;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #hold_ns;
    rst_core_n = 1'b1;
    #fab_lag_ns;
    rst_fab_n = 1'b1;

    // The fabric clock is the slower one
    repeat (settle_cycles) @(posedge clk_fab);
    window = 1'b1;
    repeat (window_cycles) @(posedge clk_core);
    @(negedge clk_core);
    window = 1'b0;
    report();
  end

  // When each output first became known, for the log
  always @(st_busy, st_mod_8psk, st_burst_done, st_overrun, st_usf_valid, irq, sb_rd_valid,
           sb_ready, reg_ack, scan_out) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown(index))
        known_from[index] = -1.0;
      else if (known_from[index] < 0.0)
        known_from[index] = $realtime;
    end
  end

  // Every change inside the window, and a sample at each falling edge of either clock
  task automatic check(bit sample);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown(index)) begin
        if (first_unknown[index] < 0.0)
          first_unknown[index] = $realtime;
        if (sample)
          unknown_samples[index]++;
      end
    end
  endtask

  always @(st_busy, st_mod_8psk, st_burst_done, st_overrun, st_usf_valid, irq, sb_rd_valid,
           sb_ready, reg_ack, scan_out)
    if (window)
      #0 check(1'b0);

  always @(negedge clk_core or negedge clk_fab)
    if (window) begin
      samples++;
      check(1'b1);
    end

  task automatic report();
    int failures;
    string checked;
    string data_text;

    failures = 0;
    checked = "";
    for (int index = 0; index < CONTROLS; index++) begin
      checked = {checked, " ", names[index]};
      if (first_unknown[index] >= 0.0) begin
        failures++;
        $display("%s: X or Z in the window, first at %0.3f ns, in %0d of %0d samples, %s at the end",
                 names[index], first_unknown[index], unknown_samples[index], samples,
                 control_text(index));
      end else begin
        $display("%s: known from %0.3f ns, %0d samples", names[index], known_from[index], samples);
      end
    end
    $display("checked:%s", checked);

    // Data outputs, for the log only
    data_text = "";
    if ($isunknown(reg_rdata))
      data_text = {data_text, " reg_rdata"};
    if ($isunknown(sb_rd_data))
      data_text = {data_text, " sb_rd_data"};
    if (data_text == "")
      data_text = " none";
    $display("not checked, data outputs unknown at the end:%s", data_text);

    if (failures == 0) begin
      $display("FOUR-STATE PASS %0d control outputs known for %0d core cycles after reset",
               CONTROLS, window_cycles);
    end else begin
      $display("FOUR-STATE FAIL %0d of %0d control outputs unknown after reset", failures, CONTROLS);
      $error("control outputs unknown after reset");
    end
    $finish;
  endtask

endmodule
