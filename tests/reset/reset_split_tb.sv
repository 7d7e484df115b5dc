// Resets of one domain that change another domain's signals between its clock edges

`timescale 1ns/1ps

module reset_split_tb;

  localparam int SAMPLES = 156;
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] INT_STATUS = 8'h03;
  localparam logic [7:0] TSC0 = 8'h08;
  localparam logic [7:0] USF_LEN = 8'h0C;
  localparam logic [3:0] TAKEBACK_ISSUE = 4'd1;

  // A change this close before an edge lies inside the flops' setup and hold window
  localparam realtime WINDOW = 0.3;
  localparam realtime LEAD = 0.1;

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
  // Half periods are whole picoseconds, so an edge time is always a multiple of them and we
  // can place a reset a fixed time ahead of one. The fabric clock can be held low.
  real     period_ns = 7.211;
  realtime core_half;
  realtime core_period;
  realtime fab_half = 4.808;
  realtime fab_period = 9.616;
  bit      fab_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = real'(longint'(period_ns * 500.0)) / 1000.0;
    core_period = 2.0 * core_half;
    fork
      forever begin
        #(core_half);
        clk_core = ~clk_core;
      end
      begin
        #1.9;
        forever begin
          #(fab_half);
          if (fab_running || clk_fab) begin
            clk_fab = ~clk_fab;
          end
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    #4ms;
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  // Checks
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  // Split edges
  // A zero-delay simulation evaluates every flop that reads a signal at once, so all of them
  // take the value that the signal has after a change just before the edge. In silicon a change
  // inside the window lets each flop take the old or the new value. At every edge of the
  // reading domain we look for a change of the watched signals less than WINDOW before it, not
  // made by an edge of that domain, and then put the result that the old inputs give into
  // one flop while the others keep the new one. The flop's own reset must be off at the edge.

  // Register bridge: the core reset brought into the fabric clears ack_sync, and with it
  // fab_take, between clk_fab edges. req_level, reg_ack and the reply gate read fab_take, and
  // reg_ack takes the old result.
  logic [1:0] bridge_watched;
  logic       bridge_next;
  realtime    bridge_changed = -1.0;
  logic       bridge_before;
  logic       bridge_current;
  realtime    bridge_next_changed = -1.0;
  int         bridge_windows = 0;
  int         bridge_splits = 0;

  assign bridge_watched = {dut.u_reg_bridge.fab_take, dut.u_reg_bridge.ack_sync};
  assign bridge_next = (dut.u_reg_bridge.fab_take && reg_req) ? 1'b1
                     : !reg_req ? 1'b0 : dut.u_reg_bridge.reg_ack;

  initial forever begin
    @(bridge_watched);
    bridge_changed = $realtime;
  end

  initial forever begin
    @(bridge_next);
    if ($realtime != bridge_next_changed) begin
      bridge_before = bridge_current;
      bridge_next_changed = $realtime;
    end
    bridge_current = bridge_next;
  end

  always @(posedge clk_fab) begin
    if (bridge_changed > $realtime - WINDOW && bridge_changed < $realtime && dut.u_reg_bridge.fab_side_rst_n) begin
      bridge_windows++;
      if (bridge_next_changed == bridge_changed && bridge_before !== bridge_current) begin
        logic old_value;
        old_value = bridge_before;
        bridge_splits++;
        $display("split at clk_fab edge %0.3f ns: fab_take changed %0.3f ns before it, reg_ack takes %b",
                 $realtime, $realtime - bridge_changed, old_value);
        #0.001;
        dut.u_reg_bridge.reg_ack = old_value;
      end
    end
  end

  // Sequencer: the fabric reset brought into the core clears the soft-bit port's core-side
  // levels, and with them busy, takeback_done and release_seen, between clk_core edges. The
  // state register reads them, and its bit 1 takes the old result.
  localparam logic [3:0] STATE_OLD_BITS = 4'b0010;

  logic [11:0] sequencer_watched;
  logic [3:0]  sequencer_next;
  realtime     sequencer_changed = -1.0;
  logic [3:0]  sequencer_before;
  logic [3:0]  sequencer_current;
  realtime     sequencer_next_changed = -1.0;
  int          sequencer_windows = 0;
  int          sequencer_splits = 0;

  assign sequencer_watched = {dut.u_ctrl.sb_busy, dut.u_ctrl.takeback_done, dut.u_ctrl.release_seen};
  assign sequencer_next = dut.u_ctrl.state_next;

  initial forever begin
    @(sequencer_watched);
    sequencer_changed = $realtime;
  end

  initial forever begin
    @(sequencer_next);
    if ($realtime != sequencer_next_changed) begin
      sequencer_before = sequencer_current;
      sequencer_next_changed = $realtime;
    end
    sequencer_current = sequencer_next;
  end

  always @(posedge clk_core) begin
    if (sequencer_changed > $realtime - WINDOW && sequencer_changed < $realtime && dut.core_rst_n) begin
      sequencer_windows++;
      if (sequencer_next_changed == sequencer_changed
          && ((sequencer_before ^ sequencer_current) & STATE_OLD_BITS) != '0) begin
        logic [3:0] old_value;
        logic [3:0] split_value;
        old_value = sequencer_before;
        split_value = (old_value & STATE_OLD_BITS) | (sequencer_current & ~STATE_OLD_BITS);
        sequencer_splits++;
        $display("split at clk_core edge %0.3f ns: a handshake input changed %0.3f ns before it, state %04b -> %04b becomes %04b",
                 $realtime, $realtime - sequencer_changed, old_value, sequencer_current, split_value);
        #0.001;
        dut.u_ctrl.state[1] = split_value[1];
      end
    end
  end

  // Register port
  // Outputs are read at falling edges, half a cycle after the design drives them
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    repeat (8) @(negedge clk_fab);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_fab);
      cycles++;
    end while (!reg_ack && cycles < 400);
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (cycles >= 400) begin
      fail($sformatf("no reg_ack for address %02h", addr));
    end
    do @(negedge clk_fab); while (reg_ack);
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, '0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read of %02h returned %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  task automatic check_write(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] reply;
    access(1'b1, addr, value, reply);
    if (reply !== 32'd0) begin
      fail($sformatf("%s: write of %02h acknowledged with read data %08h, a write reads zero", what, addr,
                     reply));
    end
  endtask

  // Register set-up of the 8psk case, the addresses below 0x10 alone
  logic [39:0] regs [512];

  task automatic set_up();
    logic [31:0] unused;
    for (int i = 0; i < 512 && regs[i] !== 40'hFFFFFFFFFF; i++) begin
      if (regs[i][39:32] < 8'h10) begin
        access(1'b1, regs[i][39:32], regs[i][31:0], unused);
      end
    end
  endtask

  // Bursts
  // Each is sent at one sample a cycle with the samples of the case's burst of the same number
  logic [31:0] bursts [4096];
  int          sent = 0;
  int          done = 0;
  int          dropped = 0;
  bit          counting = 1'b0;

  always @(posedge clk_core) begin
    if (counting && st_burst_done) done <= done + 1;
    if (counting && dut.ev_drop) dropped <= dropped + 1;
  end

  task automatic send_burst(input logic [1:0] ts, input logic [1:0] bnum);
    for (int s = 1; s <= SAMPLES; s++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_start = (s == 1);
      smp_ts = ts;
      smp_bnum = bnum;
      smp_i = bursts[157 * bnum + s][11:0];
      smp_q = bursts[157 * bnum + s][27:16];
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
    smp_start = 1'b0;
    sent++;
  endtask

  // A burst is sent once a buffer is empty, or after one equalization time anyway
  function automatic bit buffer_empty();
    return dut.u_capture.state[0] == 2'd0 || dut.u_capture.state[1] == 2'd0;
  endfunction

  task automatic send_when_free(input logic [1:0] ts, input logic [1:0] bnum);
    int waited = 0;
    while (!buffer_empty() && waited < 6000) begin
      @(negedge clk_core);
      waited++;
    end
    send_burst(ts, bnum);
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk_core);
      quiet = st_busy ? 0 : quiet + 1;
    end
  endtask

  // Core reset LEAD before the clk_fab edge at which the bridge would take R1's acknowledge
  task automatic core_reset_at_take();
    int waited = 0;
    do begin
      @(posedge clk_fab);
      #0.001;
      waited++;
    end while (!dut.u_reg_bridge.fab_take && waited < 400);
    if (!dut.u_reg_bridge.fab_take) begin
      fail("register port: fab_take never rose for R1, so the core reset was not placed");
      return;
    end
    #(fab_period - LEAD - 0.001);
    $display("core reset at %0.3f ns, %0.3f ns before a clk_fab edge, with fab_take high", $realtime, LEAD);
    rst_core_n = 1'b0;
    repeat (6) @(negedge clk_fab);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Fabric reset LEAD before a clk_core edge while the sequencer waits in TakebackIssue for a
  // busy timeslot. The fabric clock is started again, if it was held, while the reset is low.
  task automatic fabric_reset_in_takeback(input string event_name);
    int waited = 0;
    do begin
      @(posedge clk_core);
      #0.001;
      waited++;
    end while (!(dut.u_ctrl.state == TAKEBACK_ISSUE && dut.u_ctrl.sb_busy[dut.u_ctrl.cur_ts])
               && waited < 20000);
    if (dut.u_ctrl.state != TAKEBACK_ISSUE || !dut.u_ctrl.sb_busy[dut.u_ctrl.cur_ts]) begin
      fail($sformatf("burst buffers, %s: the sequencer never waited in TakebackIssue on a busy timeslot", event_name));
      return;
    end
    #(core_period - LEAD - 0.001);
    $display("%s: fabric reset at %0.3f ns, %0.3f ns before a clk_core edge, in TakebackIssue with timeslot %0d busy",
             event_name, $realtime, LEAD, dut.u_ctrl.cur_ts);
    rst_fab_n = 1'b0;
    repeat (4) @(negedge clk_core);
    fab_running = 1'b1;
    repeat (6) @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  // Take-back sweep
  // Each point starts from a core reset with timeslot 0 handed over and never released, sends
  // burst 0 of a new block, and lets the fabric reset fall a set time after the fabric side
  // raises its take-back acknowledge. The hand-over is deposited (OWNER bit and ready flag),
  // because a real block costs four equalizations, about 0.4 s of simulation a point.
  localparam int       SWEEP_STEPS = 120;
  localparam realtime  SWEEP_STEP = 0.25;
  localparam realtime  SWEEP_RESET = 20.0;
  localparam int       OVERRUN = 2;

  bit      sweep_watching = 1'b0;
  int      sweep_done = 0;
  int      sweep_pulses = 0;
  int      sweep_hazards = 0;
  int      fab_edges = 0;

  always @(posedge clk_fab) fab_edges++;

  // The sequencer reads takeback_done one cycle after the port registered it under
  // fab_active, so we also count the edges at which fab_active has fallen in between
  always @(posedge clk_core) begin
    if (sweep_watching && dut.u_sb_port.takeback_done[0]) sweep_done++;
    if (sweep_watching && st_overrun) sweep_pulses++;
    if (sweep_watching && dut.u_sb_port.takeback_done[0] && !dut.u_ctrl.fab_active) sweep_hazards++;
  end

  // Time from a fabric edge to the next clk_core rising edge
  function automatic realtime core_lead(input realtime when);
    realtime since;
    since = when - core_half - core_period * $floor((when - core_half) / core_period);
    return (since == 0.0) ? 0.0 : core_period - since;
  endfunction

  task automatic takeback_point(input realtime delay, input int phase, output bit completed,
                                output realtime lead);
    logic [31:0] status;
    int          waited;

    // Core from reset, timeslot 0 held by the decoder
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_fab);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int i = 0; i < 512 && regs[i] !== 40'hFFFFFFFFFF; i++) begin
      if (regs[i][39:32] == CTRL) begin
        check_write(CTRL, regs[i][31:0], "take-back sweep, CTRL");
      end
    end
    dut.u_ctrl.owner[0] = 1'b1;
    dut.u_sb_port.sb_ready[0] = 1'b1;
    #0.001;
    if (!sb_ready[0] || !dut.u_ctrl.owner[0]) begin
      fail($sformatf("take-back sweep, phase %0d: the deposited hand-over reads sb_ready %b, OWNER %b", phase,
                     sb_ready, dut.u_ctrl.owner));
    end

    // Burst 0 at a fixed place in the 4-cycle frame of the two clocks
    do @(posedge clk_fab); while (fab_edges % 3 != 0);
    repeat (phase) @(negedge clk_core);
    sweep_done = 0;
    sweep_pulses = 0;
    sweep_watching = 1'b1;
    send_burst(2'd0, 2'd0);

    waited = 0;
    while (!dut.u_sb_port.takeback_ack[0] && waited < 200) begin
      @(posedge clk_fab);
      #0.001;
      waited++;
    end
    if (!dut.u_sb_port.takeback_ack[0]) begin
      fail($sformatf("take-back sweep, phase %0d: no take-back acknowledge", phase));
      completed = 1'b0;
      lead = 0.0;
      sweep_watching = 1'b0;
      return;
    end

    // Fabric reset
    // A delay of 0 puts the reset 1 ps after the acknowledge's edge
    lead = core_lead($realtime - 0.001);
    #(delay > 0.001 ? delay - 0.001 : 0.0);
    rst_fab_n = 1'b0;
    #(SWEEP_RESET);
    rst_fab_n = 1'b1;

    access(1'b0, INT_STATUS, '0, status);
    sweep_watching = 1'b0;
    completed = (sweep_done > 0);

    if (sweep_done > 1 || sweep_pulses != int'(completed) || status[OVERRUN] !== completed) begin
      fail($sformatf("take-back sweep, fabric reset %0.2f ns after the acknowledge, phase %0d: take-back %s, %0d st_overrun pulses, INT_STATUS %08h",
                     delay, phase, completed ? "completed" : "cancelled", sweep_pulses, status));
    end
  endtask

  task automatic takeback_sweep();
    int      points = 0;
    int      completions = 0;
    int      errors_before;
    int      failed = 0;
    bit      completed;
    realtime lead;
    realtime delay;

    counting = 1'b0;
    sweep_hazards = 0;
    for (int phase = 0; phase < 3; phase++) begin
      int      phase_completions = 0;
      realtime lead_low = 1.0e9;
      realtime lead_high = -1.0;
      for (int step = 0; step <= SWEEP_STEPS; step++) begin
        delay = step * SWEEP_STEP;
        errors_before = errors;
        takeback_point(delay, phase, completed, lead);
        points++;
        completions += completed;
        phase_completions += completed;
        failed += (errors != errors_before);
        lead_low = (lead < lead_low) ? lead : lead_low;
        lead_high = (lead > lead_high) ? lead : lead_high;
      end
      $display("take-back sweep, phase %0d: acknowledge %0.3f to %0.3f ns before a clk_core edge, %0d of %0d take-backs completed",
               phase, lead_low, lead_high, phase_completions, SWEEP_STEPS + 1);
    end
    $display("take-back sweep: %0d points, %0d take-backs completed, %0d with fab_active low as the sequencer read takeback_done, %0d points failed",
             points, completions, sweep_hazards, failed);
  endtask

  initial begin
    logic [31:0] value;

    $readmemh("tests/cases/8psk/regs.hex", regs);
    $readmemh("tests/cases/8psk/bursts.hex", bursts);
    if (bursts[0] !== 32'h80000000 || bursts[3 * 157] !== 32'h80000003) begin
      $display("BENCH FAIL no burst headers in tests/cases/8psk/bursts.hex");
      $finish;
    end

    // Power-up
    repeat (10) @(negedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (40) @(negedge clk_fab);

    // Core reset as R1's acknowledge is taken. R1 reads ID, which the reset leaves unchanged,
    // and R0 before it reads CTRL, so the reply register holds another value. R2 writes TSC0
    // during or after the reset, and R3 and R4 must see it and USF_LEN's reset value.
    $display("register access across a core reset");
    check_read(CTRL, 32'h00000540, "register port, R0");
    fork
      core_reset_at_take();
    join_none
    check_read(ID, 32'h4B455130, "register port, R1 across the core reset");
    check_write(TSC0, 32'h0123_4567 & 32'h03FF_FFFF, "register port, R2 after R1");
    check_read(TSC0, 32'h0123_4567 & 32'h03FF_FFFF, "register port, R3 reads back R2");
    check_read(USF_LEN, 32'h0000240C, "register port, R4");
    repeat (40) @(negedge clk_fab);

    // Fabric reset while burst 0 of timeslot 0 waits for the hand-over of the block before
    $display("burst buffers across fabric resets");
    set_up();
    counting = 1'b1;
    send_when_free(2'd0, 2'd0);
    send_when_free(2'd0, 2'd1);
    send_when_free(2'd0, 2'd2);
    send_when_free(2'd0, 2'd3);
    send_when_free(2'd0, 2'd0);
    fabric_reset_in_takeback("event 1");
    send_when_free(2'd0, 2'd1);
    send_when_free(2'd0, 2'd2);
    send_when_free(2'd0, 2'd3);

    // The second event needs a burst 0 that is already captured while the hand-over is still in
    // its handshake. With one buffer left that takes longer than the handshake, so we hold the
    // fabric clock from the hand-over on.
    begin
      int waited = 0;
      do begin
        @(posedge clk_core);
        #0.001;
        waited++;
      end while (dut.u_ctrl.handover[0] !== 1'b1 && waited < 20000);
      if (dut.u_ctrl.handover[0] !== 1'b1) begin
        fail("burst buffers: no hand-over of timeslot 0 after the second block");
      end
      fab_running = 1'b0;
    end
    send_when_free(2'd0, 2'd0);
    fabric_reset_in_takeback("event 2");
    wait_quiet(200);

    // Every burst must be equalized or dropped and flagged, and both buffers must be empty
    // and take two bursts in a row
    if (done + dropped != sent) begin
      fail($sformatf("burst buffers: %0d bursts sent, %0d equalized, %0d dropped: %0d taken and neither equalized nor flagged",
                     sent, done, dropped, sent - done - dropped));
    end
    access(1'b0, STATUS, '0, value);
    if (value[4:0] != 5'd0) begin
      fail($sformatf("burst buffers: STATUS %08h after the bursts: buffer 0 in state %0d, buffer 1 in state %0d",
                     value, value[2:1], value[4:3]));
    end
    begin
      int done_before;
      int dropped_before;
      done_before = done;
      dropped_before = dropped;
      send_burst(2'd1, 2'd0);
      send_burst(2'd1, 2'd1);
      wait_quiet(200);
      if (done - done_before != 2) begin
        fail($sformatf("burst buffers: two bursts in a row: %0d equalized and %0d starts dropped", done - done_before,
                       dropped - dropped_before));
      end
    end

    $display("bursts: %0d sent, %0d equalized, %0d dropped", sent, done, dropped);

    // Fabric reset across the window after a take-back's acknowledge, with the block not
    // released
    $display("take-back across a fabric reset");
    takeback_sweep();

    $display("split edges applied: %0d of %0d clk_fab edges with a fab_take change in the window, %0d of %0d clk_core edges with a handshake input change in the window",
             bridge_splits, bridge_windows, sequencer_splits, sequencer_windows);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
