// Core resets around the start of an 8PSK half, each followed by a TAPRF read

`timescale 1ns/1ps

module taprf_reset_tb;

  localparam int SAMPLES = 156;
  localparam int FIRST_OFFSET = -8;
  localparam int LAST_OFFSET = 24;
  localparam logic [7:0] TAPRF0 = 8'h20;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [1:0]  smp_ts = '0;
  logic [1:0]  smp_bnum = '0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        st_busy;
  logic        st_mod_8psk;
  logic        st_burst_done;
  logic        st_overrun;
  logic        st_usf_valid;
  logic        irq;
  logic        sb_rd_valid;
  logic [31:0] sb_rd_data;
  logic [3:0]  sb_ready;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  khoper_eq dut (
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
    .sb_rd_req     (1'b0),
    .sb_rd_ts      (2'b0),
    .sb_rd_addr    (8'b0),
    .sb_rd_valid   (sb_rd_valid),
    .sb_rd_data    (sb_rd_data),
    .sb_ready      (sb_ready),
    .sb_release    (4'b0),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // Clocks
  // The fabric clock runs at exactly 3/4 of the core frequency (9.6147 ns at the functional
  // period), so the edges of both repeat every four core cycles. Every register access starts
  // at the same point of that frame, which makes its length in fabric cycles exact and lets us
  // compare it between accesses. Edge times are taken from the frame count, so rounding to the
  // picosecond never accumulates.
  longint frame_ps;
  real    period_ns = 7.211;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    frame_ps = longint'(4.0 * period_ns * 1000.0);
    fork
      for (longint n = 1; ; n++) begin
        #(((n / 8) * frame_ps + ((n % 8) * frame_ps + 4) / 8) / 1000.0 - $realtime);
        clk_core = ~clk_core;
      end
      for (longint n = 0; ; n++) begin
        #((1900 + (n / 6) * frame_ps + ((n % 6) * frame_ps + 3) / 6) / 1000.0 - $realtime);
        clk_fab = ~clk_fab;
      end
    join_none
  end

  longint core_cycle = 0;
  longint fab_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;

  // Watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  // Checks
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // Register port, each access from the first fabric cycle of a frame. Outputs are read at
  // falling edges, half a cycle after the design drives them. The core side of the bridge
  // finishes a handshake a few cycles after reg_ack falls, and an access that came sooner
  // would wait for it, so each access first lets eight fabric cycles pass.
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    repeat (8) @(negedge clk_fab);
    do @(negedge clk_fab); while (fab_cycle % 3 != 0);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_fab);
      cycles++;
    end while (!reg_ack && cycles < 200);
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (cycles >= 200) begin
      fail($sformatf("no reg_ack for address %02h", addr));
    end
    do @(negedge clk_fab); while (reg_ack);
  endtask

  // Register set-up of the 8psk case, the addresses below 0x10 alone
  logic [39:0] regs [512];

  task automatic set_up();
    logic [31:0] unused;
    int          cycles;
    for (int i = 0; i < 512 && regs[i] !== 40'hFFFFFFFFFF; i++) begin
      if (regs[i][39:32] < 8'h10) begin
        access(1'b1, regs[i][39:32], regs[i][31:0], unused, cycles);
      end
    end
  endtask

  // Burst 0 of the 8psk case at one sample a cycle. Returns the core cycle of its last sample.
  logic [31:0] bursts [4096];

  task automatic send_burst(output longint last_cycle);
    for (int s = 1; s <= SAMPLES; s++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_start = (s == 1);
      smp_ts = bursts[0][1:0];
      smp_bnum = bursts[0][3:2];
      smp_i = bursts[s][11:0];
      smp_q = bursts[s][27:16];
    end
    last_cycle = core_cycle;
    @(negedge clk_core);
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  // Core reset from the current falling edge, two fabric cycles more than the minimum
  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_fab);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(negedge clk_fab);
  endtask

  // First TAPRF read after a reset, against the reference length
  int reference_cycles;

  task automatic check_taprf(input string when);
    logic [31:0] value;
    int          cycles;
    access(1'b0, TAPRF0, '0, value, cycles);
    if (value !== 32'd0) begin
      fail($sformatf("TAPRF0 %s reads %08h, expected 0", when, value));
    end
    if (cycles != reference_cycles) begin
      fail($sformatf("TAPRF0 %s took %0d fabric cycles to reg_ack, %0d after power-up", when, cycles,
                     reference_cycles));
    end
  endtask

  initial begin
    longint      last_cycle;
    longint      classified;
    int          first_cycles;
    logic [31:0] value;

    $readmemh("tests/cases/8psk/regs.hex", regs);
    $readmemh("tests/cases/8psk/bursts.hex", bursts);
    if (bursts[0][31] !== 1'b1) begin
      $display("BENCH FAIL no burst header in tests/cases/8psk/bursts.hex");
      $finish;
    end

    // Power-up
    repeat (10) @(negedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (40) @(negedge clk_fab);

    // The second read sets the reference, and the first must match it
    access(1'b0, TAPRF0, '0, value, first_cycles);
    access(1'b0, TAPRF0, '0, value, reference_cycles);
    $display("TAPRF read after power-up: %0d fabric cycles, then %0d", first_cycles, reference_cycles);
    if (first_cycles != reference_cycles) begin
      fail($sformatf("first TAPRF read after power-up took %0d fabric cycles, the next %0d",
                     first_cycles, reference_cycles));
    end

    // One whole burst: the cycles from its last sample to its classification
    set_up();
    send_burst(last_cycle);
    do @(negedge clk_core); while (!st_mod_8psk && core_cycle - last_cycle < 20000);
    if (!st_mod_8psk) begin
      $display("BENCH FAIL burst 0 of the 8psk case was not classified 8PSK");
      $finish;
    end
    classified = core_cycle - last_cycle;
    do @(negedge clk_core); while (!st_burst_done && core_cycle - last_cycle < 20000);
    if (!st_burst_done) begin
      $display("BENCH FAIL burst 0 of the 8psk case was not done");
      $finish;
    end
    $display("burst classified %0d cycles after its last sample", classified);

    @(negedge clk_core);
    core_reset();
    check_taprf("after a whole burst");

    // Core resets from FIRST_OFFSET to LAST_OFFSET cycles after the classification, one a cycle.
    // The backward half starts right after the classification, and the DFE term's first reads
    // follow within a few cycles.
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      set_up();
      send_burst(last_cycle);
      while (core_cycle - last_cycle < classified + offset) begin
        @(negedge clk_core);
        if (st_mod_8psk && core_cycle - last_cycle < classified) begin
          fail($sformatf("burst classified %0d cycles after its last sample, %0d before",
                         core_cycle - last_cycle, classified));
        end
      end
      if (offset >= 0 && !st_mod_8psk) begin
        fail($sformatf("burst not classified %0d cycles after its last sample", classified));
      end
      core_reset();
      check_taprf($sformatf("after a core reset %0d cycles from the classification", offset));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
