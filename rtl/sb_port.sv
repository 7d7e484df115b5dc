// Soft-bit read port and buffer ownership handshakes between clk_core and clk_fab
//
// The fabric side keeps one ready flag per timeslot and serves reads of ready buffers through
// port B in a fixed three-cycle pipeline. Ownership moves by three four-phase handshakes per
// timeslot: a hand-over from the core sets the ready flag, a release from the decoder clears it
// and tells the core, and a take-back from the core clears it, lets the last read leave the SRAM
// and answers with the flag as it stood on arrival. Every handshake level crosses through a
// sync_2ff. A core reset clears the fabric side's handshakes, flags, port B enables and read
// data at once. A fabric reset clears the core side through the sequencer's synchronizer.

module sb_port (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        core_rst_in_fab_n,
  input  logic        sb_rd_req,
  input  logic [1:0]  sb_rd_ts,
  input  logic [7:0]  sb_rd_addr,
  output logic        sb_rd_valid,
  output logic [31:0] sb_rd_data,
  output logic [3:0]  sb_ready,
  input  logic [3:0]  sb_release,
  output logic [3:0]  b_en,
  output logic [7:0]  b_addr,
  input  logic [31:0] b_rdata [4],
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        fab_active,
  input  logic [3:0]  handover,
  input  logic [3:0]  takeback,
  output logic [3:0]  busy,
  output logic [3:0]  takeback_done,
  output logic [3:0]  takeback_overrun,
  output logic [3:0]  release_seen
);

  localparam logic [7:0] BlockWords = 8'd232;

  // Handshake levels and their synchronized copies
  logic [3:0] handover_level;
  logic [3:0] handover_sync;
  logic [3:0] handover_ack;
  logic [3:0] handover_ack_sync;
  logic [3:0] takeback_level;
  logic [3:0] takeback_sync;
  logic [3:0] takeback_ack;
  logic [3:0] takeback_ack_sync;
  logic [3:0] release_level;
  logic [3:0] release_sync;
  logic [3:0] release_ack;
  logic [3:0] release_ack_sync;

  logic [3:0] release_drain1;
  logic [3:0] release_drain2;
  logic [3:0] takeback_flag;
  logic [3:0] takeback_active;
  logic [3:0] takeback_drained;

  // Fabric flops that read anything this reset clears are cleared by it too, so that no flop
  // outside the group sees the core reset's asynchronous assertion
  logic       fab_hs_rst_n;

  assign fab_hs_rst_n = fab_rst_n & core_rst_in_fab_n;

  // Synchronizers, each cleared with the flops that read it
  for (genvar t = 0; t < 4; t++) begin : g_sync
    sync_2ff u_handover_sync (
      .clk   (clk_fab),
      .rst_n (fab_hs_rst_n),
      .d     (handover_level[t]),
      .q     (handover_sync[t])
    );

    sync_2ff u_takeback_sync (
      .clk   (clk_fab),
      .rst_n (fab_hs_rst_n),
      .d     (takeback_level[t]),
      .q     (takeback_sync[t])
    );

    sync_2ff u_release_ack_sync (
      .clk   (clk_fab),
      .rst_n (fab_hs_rst_n),
      .d     (release_ack[t]),
      .q     (release_ack_sync[t])
    );

    sync_2ff u_handover_ack_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (handover_ack[t]),
      .q     (handover_ack_sync[t])
    );

    sync_2ff u_takeback_ack_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (takeback_ack[t]),
      .q     (takeback_ack_sync[t])
    );

    sync_2ff u_release_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (release_level[t]),
      .q     (release_sync[t])
    );
  end

  // Fabric side: ready flags and handshakes
  logic [3:0] release_draining;
  logic [3:0] release_idle;
  logic [3:0] set_ready;
  logic [3:0] release_fire;
  logic [3:0] takeback_arrive;

  assign release_draining = release_drain1 | release_drain2;
  assign release_idle = ~release_draining & ~release_level & ~release_ack_sync;
  assign release_fire = sb_release & sb_ready;
  assign takeback_arrive = takeback_sync & ~takeback_active & ~takeback_ack;

  // A hand-over waits until the last release of the timeslot has finished its handshake
  assign set_ready = handover_sync & ~handover_ack & release_idle;

  // Ready flags and fabric-side levels
  // The gate opens while a flag is set, a level or a drain stage is up, or a synchronized
  // level differs from its answer. sb_ready stands in for the sb_release pin, so the enable
  // comes from registers alone. Also open in reset for a simulation that starts in it.
  logic clk_ready;

  clk_gate u_gate_ready (
    .clk     (clk_fab),
    .en      (|(sb_ready | release_drain1 | release_drain2 | (release_level & release_ack_sync)
                | (handover_sync ^ handover_ack) | takeback_active | (takeback_sync ^ takeback_ack))
              || !fab_hs_rst_n),
    .test_en (test_en),
    .gclk    (clk_ready)
  );

  always_ff @(posedge clk_ready or negedge fab_hs_rst_n) begin
    if (!fab_hs_rst_n) begin
      sb_ready         <= '0;
      handover_ack     <= '0;
      release_drain1   <= '0;
      release_drain2   <= '0;
      release_level    <= '0;
      takeback_active  <= '0;
      takeback_drained <= '0;
      takeback_ack     <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (set_ready[t])
          sb_ready[t] <= 1'b1;
        else if (release_fire[t] || takeback_arrive[t])
          sb_ready[t] <= 1'b0;

        if (handover_ack[t])
          handover_ack[t] <= handover_sync[t];
        else
          handover_ack[t] <= set_ready[t];

        // The release level rises two edges after ready clears, when a read issued in the
        // release cycle has left the SRAM, so the core can write as soon as it sees the level
        release_drain1[t] <= release_fire[t];
        release_drain2[t] <= release_drain1[t];
        if (release_drain2[t])
          release_level[t] <= 1'b1;
        else if (release_ack_sync[t])
          release_level[t] <= 1'b0;

        // Take-back: ready clears on arrival and the acknowledge rises two edges later, when the
        // last port B read of the buffer has left the SRAM. A release that came before the
        // arrival must reach the core first, so the acknowledge also waits until its level has
        // risen and fallen, and the core then counts that release as crossing the take-back.
        if (takeback_arrive[t]) begin
          takeback_active[t]  <= 1'b1;
          takeback_drained[t] <= 1'b0;
        end else if (takeback_active[t]) begin
          takeback_drained[t] <= 1'b1;
          if (takeback_drained[t] && !release_draining[t] && !release_level[t]) begin
            takeback_active[t] <= 1'b0;
            takeback_ack[t]    <= 1'b1;
          end
        end else if (!takeback_sync[t]) begin
          takeback_ack[t] <= 1'b0;
        end
      end
    end
  end

  // A release in the arrival cycle counts as before the take-back. Only the core reset clears
  // the flag, because the core may still read it for three edges after a fabric reset.
  always_ff @(posedge clk_ready or negedge core_rst_in_fab_n) begin
    if (!core_rst_in_fab_n) begin
      takeback_flag <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (takeback_arrive[t])
          takeback_flag[t] <= sb_ready[t] & ~sb_release[t];
      end
    end
  end

  // Read pipeline: port B enable in n + 1, raw data in n + 2, output in n + 3
  logic       read_valid1;
  logic       read_valid2;
  logic [3:0] read_select;
  logic [31:0] read_word;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      sb_rd_valid <= 1'b0;
    end else begin
      read_valid1 <= sb_rd_req;
      read_valid2 <= read_valid1;
      sb_rd_valid <= read_valid2;
    end
  end

  // Port B enables and timeslot select
  // Neither can leave zero while no flag is set, so the gate opens only while a flag is set
  // or either of them is not zero. Both reset with the flags, and so does the read data.
  logic clk_select;

  clk_gate u_gate_select (
    .clk     (clk_fab),
    .en      (|sb_ready || |b_en || |read_select || !fab_hs_rst_n),
    .test_en (test_en),
    .gclk    (clk_select)
  );

  always_ff @(posedge clk_select or negedge fab_hs_rst_n) begin
    if (!fab_hs_rst_n) begin
      b_en        <= '0;
      read_select <= '0;
    end else begin
      for (int t = 0; t < 4; t++)
        b_en[t] <= sb_rd_req && sb_rd_ts == 2'(t) && sb_ready[t] && sb_rd_addr < BlockWords;
      read_select <= b_en;
    end
  end

  // Port B address
  // The gate's enable is the sb_rd_req pin itself. With the pin's 4.3 ns and the gate's
  // clock 0.5 ns ahead of its flops, it still has about 4.2 ns at the slow corner.
  logic clk_address;

  clk_gate u_gate_address (
    .clk     (clk_fab),
    .en      (sb_rd_req),
    .test_en (test_en),
    .gclk    (clk_address)
  );

  always_ff @(posedge clk_address) begin
    b_addr <= sb_rd_addr;
  end

  // The raw SRAM output arrives late in the cycle, so the timeslot select is one-hot and
  // registered, and each word only passes an AND-OR.
  always_comb begin
    read_word = '0;
    for (int t = 0; t < 4; t++)
      read_word = read_word | (b_rdata[t] & {32{read_select[t]}});
  end

  // Read data to the port
  // The selected word is zero while no timeslot is selected, so the output changes only
  // while one is, or in the cycle that clears a word
  logic clk_read_data;

  clk_gate u_gate_read_data (
    .clk     (clk_fab),
    .en      (|read_select || |sb_rd_data || !fab_hs_rst_n),
    .test_en (test_en),
    .gclk    (clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge fab_hs_rst_n) begin
    if (!fab_hs_rst_n)
      sb_rd_data <= '0;
    else
      sb_rd_data <= read_word;
  end

  // Core side
  logic [3:0] takeback_pending;

  // release_seen is decoded from registers, not registered itself, so that a take-back issued
  // in the same cycle already suppresses it
  assign takeback_pending = takeback | takeback_level | takeback_ack_sync;
  assign release_seen = release_sync & ~release_ack & ~takeback_pending;

  // busy also covers the request cycle itself, so a hand-over and a take-back never overlap
  assign busy = handover | handover_level | handover_ack_sync | takeback | takeback_level |
                takeback_ack_sync;

  // The core-side levels change only on a request from the core, on an acknowledge or
  // release from the fabric, in the cycle after a take-back completes, or while the fabric
  // is in reset. The gate is also open in reset, because a simulation that starts in reset
  // applies it only at a clock edge.
  logic clk_handshake;

  clk_gate u_gate_handshake (
    .clk     (clk_core),
    .en      (|(handover | takeback | handover_ack_sync | takeback_ack_sync
                | (release_sync ^ release_ack) | takeback_done) || !fab_active || !core_rst_n),
    .test_en (test_en),
    .gclk    (clk_handshake)
  );

  // The fabric reset clears the requests and answers through the sequencer's synchronized
  // copy, in the cycle in which it clears the owner bits. They reach the sequencer's state
  // register through logic, so they must not see the reset's asynchronous assertion.
  always_ff @(posedge clk_handshake or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handover_level   <= '0;
      takeback_level   <= '0;
      release_ack      <= '0;
      takeback_done    <= '0;
      takeback_overrun <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (!fab_active)
          handover_level[t] <= 1'b0;
        else if (handover[t])
          handover_level[t] <= 1'b1;
        else if (handover_ack_sync[t])
          handover_level[t] <= 1'b0;

        if (!fab_active)
          takeback_level[t] <= 1'b0;
        else if (takeback[t])
          takeback_level[t] <= 1'b1;
        else if (takeback_ack_sync[t])
          takeback_level[t] <= 1'b0;

        takeback_done[t] <= fab_active & takeback_level[t] & takeback_ack_sync[t];
        takeback_overrun[t] <= fab_active & takeback_level[t] & takeback_ack_sync[t] & takeback_flag[t];

        release_ack[t] <= release_sync[t];
      end
    end
  end

endmodule
