// Power-up with both resets low from time 0, then every register with a reset value read back

module power_up_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 20;
  localparam int ACCESS_TIMEOUT = 4000;
  localparam int PRINT_LIMIT = 200;

  // Both resets start asserted, so no flop sees a falling reset edge
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        reg_req = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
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
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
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

  // Reset values
  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      8'h00:   return 32'h4B45_5130;
      8'h01:   return 32'h0000_0540;
      8'h0C:   return 32'h0000_240C;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] address);
    if (address >= 8'h08 && address <= 8'h0B) return $sformatf("TSC%0d", address - 8'h08);
    if (address >= 8'h10 && address <= 8'h13) return $sformatf("USF_RESULT%0d", address - 8'h10);
    if (address >= 8'h20 && address <= 8'h3F) return $sformatf("TAPRF%0d", address - 8'h20);
    if (address >= 8'h40 && address <= 8'h5F) return $sformatf("USF_CW word %0d", address - 8'h40);
    if (address >= 8'h80 && address <= 8'hA3) return $sformatf("USF_POS0 bit %0d", address - 8'h80);
    if (address >= 8'hC0 && address <= 8'hE3) return $sformatf("USF_POS1 bit %0d", address - 8'hC0);
    case (address)
      8'h00:   return "ID";
      8'h01:   return "CTRL";
      8'h02:   return "STATUS";
      8'h03:   return "INT_STATUS";
      8'h04:   return "INT_MASK";
      8'h05:   return "LAST_BURST";
      8'h06:   return "RESID_GMSK";
      8'h07:   return "RESID_8PSK";
      8'h0C:   return "USF_LEN";
      default: return "unlisted";
    endcase
  endfunction

  // Every listed register, then STATUS and INT_STATUS again to catch events during the pass
  logic [7:0] addresses [$];

  function automatic void add_range(int first, int last);
    for (int address = first; address <= last; address++) begin
      addresses.push_back(8'(address));
    end
  endfunction

  // Results
  int errors = 0;
  int taprf_errors = 0;
  int reads = 0;
  bit checking = 1'b0;

  function automatic void error(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("POWER-UP ERROR %s", text);
    end
  endfunction

  // Four-phase read on the register port
  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit done);
    int cycles;
    done = 1'b0;
    value = '0;
    @(negedge clk_fab);
    reg_addr = address;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_fab);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT);
    if (reg_ack === 1'b1) begin
      value = reg_rdata;
      done = 1'b1;
    end

    @(negedge clk_fab);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_fab);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      done = 1'b0;
    end
  endtask

  // Status outputs stay at rest after the release, with no burst sent
  always @(posedge clk_core) begin
    if (checking && {st_busy, st_mod_8psk, st_burst_done, st_overrun, st_usf_valid, irq} !== 6'b0) begin
      error($sformatf("core outputs busy %b mod_8psk %b burst_done %b overrun %b usf_valid %b irq %b at %0.3f ns",
                      st_busy, st_mod_8psk, st_burst_done, st_overrun, st_usf_valid, irq, $realtime));
    end
  end

  always @(posedge clk_fab) begin
    if (checking && {sb_ready, sb_rd_valid} !== 5'b0) begin
      error($sformatf("fabric outputs sb_ready %b sb_rd_valid %b at %0.3f ns", sb_ready, sb_rd_valid,
                      $realtime));
    end
  end

  // Sequencers that no register shows, read inside the design. Each keeps its random start
  // value if its gate stays shut through the reset.
  function automatic void check_sequencers();
    if ({dut.u_trellis.prologue, dut.u_trellis.running} !== 2'b00 || dut.u_trellis.step !== 6'd0) begin
      error($sformatf("trellis prologue %b running %b step %0d after the release", dut.u_trellis.prologue,
                      dut.u_trellis.running, dut.u_trellis.step));
    end
    if ({dut.u_soft_pack.held_valid, dut.u_soft_pack.finish_pending, dut.u_soft_pack.filling} !== 3'b000) begin
      error($sformatf("packer held_valid %b finish_pending %b filling %b after the release",
                      dut.u_soft_pack.held_valid, dut.u_soft_pack.finish_pending, dut.u_soft_pack.filling));
    end
    if (2'(dut.u_chan_est.state) !== 2'd0 || dut.u_chan_est.rd_en !== 1'b0) begin
      error($sformatf("estimator state %0d rd_en %b after the release", 2'(dut.u_chan_est.state),
                      dut.u_chan_est.rd_en));
    end
    if ({dut.u_trellis.u_sample_feed.rd_en, dut.u_trellis.u_sample_feed.read_wait} !== 4'b0000) begin
      error($sformatf("sample feed rd_en %b read_wait %b after the release", dut.u_trellis.u_sample_feed.rd_en,
                      dut.u_trellis.u_sample_feed.read_wait));
    end
    if ({dut.u_trellis.u_dfe_term.init_run, dut.u_trellis.u_dfe_term.step_run, dut.u_trellis.u_dfe_term.busy_b}
        !== 3'b000) begin
      error($sformatf("DFE term init_run %b step_run %b busy_b %b after the release",
                      dut.u_trellis.u_dfe_term.init_run, dut.u_trellis.u_dfe_term.step_run,
                      dut.u_trellis.u_dfe_term.busy_b));
    end
  endfunction

  initial begin
    logic [31:0] value;
    bit          done;

    add_range(8'h00, 8'h0C);
    add_range(8'h10, 8'h13);
    add_range(8'h20, 8'h3F);
    add_range(8'h40, 8'h5F);
    add_range(8'h80, 8'hA3);
    add_range(8'hC0, 8'hE3);
    addresses.push_back(8'h02);
    addresses.push_back(8'h03);

    // Release both resets together
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #(fab_period / 4);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    check_sequencers();

    // Read-back
    foreach (addresses[i]) begin
      read_register(addresses[i], value, done);
      reads++;
      if (!done) begin
        error($sformatf("read of 0x%02h (%s) got no reg_ack within %0d fabric cycles", addresses[i],
                        register_name(addresses[i]), ACCESS_TIMEOUT));
      end else if (value !== reset_value(addresses[i])) begin
        error($sformatf("register 0x%02h (%s) reads %08h, expected %08h", addresses[i],
                        register_name(addresses[i]), value, reset_value(addresses[i])));
        if (addresses[i] >= 8'h20 && addresses[i] <= 8'h3F) begin
          taprf_errors++;
        end
      end
    end

    checking = 1'b0;
    if (errors == 0) begin
      $display("POWER-UP PASS %0d reads at their reset values, sequencers at rest", reads);
    end else begin
      $display("POWER-UP FAIL %0d errors after %0d reads, %0d of 32 TAPRF entries not at reset", errors, reads,
               taprf_errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("POWER-UP FAIL watchdog after %0d reads", reads);
    $finish;
  end

endmodule
