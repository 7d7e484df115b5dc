// Burst sequencer and block bookkeeping. We take bursts from the capture queue in
// completion order, check each against its timeslot's block, and run estimation, the
// backward half, the forward tap load and the forward half for the accepted ones. After
// burst 3 the family is chosen from the residual sums, the USF is posted and the buffer
// is handed to the decoder, and we track which soft-bit buffers the decoder holds.

module eq_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         fab_rst_n,
  output logic         fab_active,

  // Capture queue
  input  logic         burst_valid,
  input  logic         burst_buf,
  input  logic [1:0]   burst_ts,
  input  logic [1:0]   burst_bnum,
  output logic         take,
  output logic         reject,
  output logic         release_buf,
  output logic         release_id,
  output logic         eq_buf,

  // Configuration
  input  logic [3:0]   cfg_bm_shift,
  input  logic [3:0]   cfg_soft_shift,
  input  logic [103:0] cfg_tsc,
  input  logic [5:0]   cfg_usf_len_gmsk,
  input  logic [5:0]   cfg_usf_len_8psk,

  // Estimator
  output logic         est_start,
  output logic         fwd_start,
  output logic [25:0]  tsc,
  input  logic         est_done,
  input  logic         est_mod_8psk,
  input  logic [27:0]  est_resid_gmsk,
  input  logic [27:0]  est_resid_8psk,

  // Trellis
  output logic         tr_start,
  output logic         tr_dir_fwd,
  output logic [3:0]   bm_shift,
  input  logic         tr_done,

  // Packer
  output logic         pack_start,
  output logic [1:0]   pack_ts,
  output logic [1:0]   pack_bnum,
  output logic [3:0]   soft_shift,
  output logic         pack_half_end,
  output logic         pack_finish,
  input  logic         pack_done,

  // Correlator
  output logic         usf_start,
  output logic         usf_family,
  output logic [3:0]   usf_mods,
  output logic [5:0]   usf_len,
  input  logic         usf_done,
  input  logic [2:0]   usf_value,
  input  logic [11:0]  usf_margin,

  // Soft-bit port handshakes
  output logic [3:0]   handover,
  output logic [3:0]   takeback,
  input  logic [3:0]   sb_busy,
  input  logic [3:0]   takeback_done,
  input  logic [3:0]   takeback_overrun,
  input  logic [3:0]   release_seen,

  // Clock gate
  input  logic         rb_pending,
  output logic         gate_en,

  // Register bank
  output logic         classified,
  output logic [1:0]   class_ts,
  output logic [1:0]   class_bnum,
  output logic         result_we,
  output logic         result_clear,
  output logic [1:0]   result_ts,
  output logic [20:0]  result_value,
  output logic [3:0]   owner,
  output logic [3:0]   collect,
  output logic [7:0]   expect_bnum,

  // Status and events
  output logic         st_busy,
  output logic         st_mod_8psk,
  output logic         st_burst_done,
  output logic         st_overrun,
  output logic         st_usf_valid,
  output logic         ev_discard
);

  // The fabric reset asserts asynchronously, so the state machine reads it through a
  // synchronizer. The soft-bit port's core side clears on the same copy.
  sync_2ff u_fab_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_rst_n),
    .q     (fab_active)
  );

  typedef enum logic [3:0] {
    Idle,
    TakebackIssue,
    TakebackWait,
    GateOn,
    Estimate,
    Backward,
    ForwardLoad,
    Forward,
    Finish,
    PackWait,
    UsfSetup,
    UsfRun,
    Handover
  } state_t;

  localparam logic [1:0] GateDelay = 2'd2;

  state_t      state;
  state_t      state_next;
  logic [1:0]  cur_ts;
  logic [1:0]  cur_bnum;
  logic [1:0]  gate_count;

  // Block checks on the queue head
  logic head_collecting;
  logic head_expected;
  logic head_accept;

  assign head_collecting = collect[burst_ts];
  assign head_expected = head_collecting && (burst_bnum == expect_bnum[2 * burst_ts +: 2]);
  assign head_accept = (burst_bnum == 2'd0) || head_expected;

  // Taken in the same cycle, so that the capture queue never offers the head twice
  assign take = (state == Idle) && burst_valid && head_accept;
  assign reject = (state == Idle) && burst_valid && !head_accept;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (burst_valid && head_accept) begin
          if (burst_bnum == 2'd0 && owner[burst_ts]) begin
            state_next = TakebackIssue;
          end else begin
            state_next = GateOn;
          end
        end
      end
      // A release seen in this cycle clears the owner bit at the same edge, so we wait a
      // cycle and then start without a take-back
      TakebackIssue: begin
        if (!fab_active || !owner[cur_ts]) begin
          state_next = GateOn;
        end else if (!sb_busy[cur_ts] && !release_seen[cur_ts]) begin
          state_next = TakebackWait;
        end
      end
      TakebackWait: begin
        if (!fab_active || takeback_done[cur_ts]) begin
          state_next = GateOn;
        end
      end
      GateOn: begin
        if (gate_count == GateDelay) begin
          state_next = Estimate;
        end
      end
      Estimate: begin
        if (est_done) begin
          state_next = Backward;
        end
      end
      Backward: begin
        if (tr_done) begin
          state_next = ForwardLoad;
        end
      end
      ForwardLoad: begin
        if (est_done) begin
          state_next = Forward;
        end
      end
      Forward: begin
        if (tr_done) begin
          state_next = Finish;
        end
      end
      Finish: begin
        state_next = PackWait;
      end
      PackWait: begin
        if (pack_done) begin
          state_next = (cur_bnum == 2'd3) ? UsfSetup : Idle;
        end
      end
      UsfSetup: begin
        state_next = UsfRun;
      end
      UsfRun: begin
        if (usf_done) begin
          state_next = Handover;
        end
      end
      Handover: begin
        if (!fab_active || !sb_busy[cur_ts]) begin
          state_next = Idle;
        end
      end
      default: begin
        state_next = Idle;
      end
    endcase
  end

  // Sequencer state and block bookkeeping
  logic [29:0] sum_gmsk [4];
  logic [29:0] sum_8psk [4];
  logic [3:0]  mods [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      gate_count <= '0;
      release_buf <= 1'b0;
      ev_discard <= 1'b0;
      result_clear <= 1'b0;
      result_we <= 1'b0;
      result_ts <= '0;
    end else begin
      state <= state_next;
      release_buf <= 1'b0;
      ev_discard <= 1'b0;
      result_clear <= 1'b0;
      result_we <= 1'b0;

      if (state == Idle && burst_valid) begin
        if (burst_bnum == 2'd0) begin
          result_clear <= 1'b1;
          result_ts <= burst_ts;
          ev_discard <= head_collecting;
        end else if (!head_expected) begin
          ev_discard <= head_collecting;
        end
      end

      if (state == GateOn) begin
        gate_count <= gate_count + 2'd1;
      end else begin
        gate_count <= '0;
      end

      if (state == PackWait && pack_done) begin
        release_buf <= 1'b1;
      end

      if (state == UsfRun && usf_done) begin
        result_we <= 1'b1;
        result_ts <= cur_ts;
      end
    end
  end

  // Burst and block bookkeeping. Every gate over flops with a reset is also open while
  // rst_n is low, because a simulation that starts in reset sees no falling edge of rst_n
  // and applies the reset only at a clock edge.
  logic clk_block;

  clk_gate u_gate_block (
    .clk     (clk),
    .en      ((state == Idle && burst_valid) || (state == PackWait && pack_done) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_block)
  );

  always_ff @(posedge clk_block or negedge rst_n) begin
    if (!rst_n) begin
      cur_ts <= '0;
      cur_bnum <= '0;
      eq_buf <= 1'b0;
      collect <= '0;
      expect_bnum <= '0;
      release_id <= 1'b0;
    end else begin
      if (state == Idle) begin
        cur_ts <= burst_ts;
        cur_bnum <= burst_bnum;
        eq_buf <= burst_buf;
        if (head_accept) begin
          for (int t = 0; t < 4; t++) begin
            if (burst_ts == 2'(t))
              expect_bnum[2 * t +: 2] <= burst_bnum + 2'd1;
          end
        end
        if (burst_bnum == 2'd0) begin
          collect[burst_ts] <= 1'b1;
        end else if (!head_expected) begin
          collect[burst_ts] <= 1'b0;
        end
      end

      if (state == PackWait) begin
        release_id <= eq_buf;
        if (cur_bnum == 2'd3) begin
          collect[cur_ts] <= 1'b0;
        end
      end
    end
  end

  // Burst configuration, taken with the burst
  logic clk_config;

  clk_gate u_gate_config (
    .clk     (clk),
    .en      (take || !rst_n),
    .test_en (test_en),
    .gclk    (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      tsc <= '0;
      bm_shift <= '0;
      soft_shift <= '0;
    end else begin
      tsc <= cfg_tsc[26 * burst_ts +: 26];
      bm_shift <= cfg_bm_shift;
      soft_shift <= cfg_soft_shift;
    end
  end

  // USF result
  logic clk_result;

  clk_gate u_gate_result (
    .clk     (clk),
    .en      ((state == UsfRun && usf_done) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result_value <= '0;
    end else begin
      result_value <= {mods[cur_ts], usf_family, usf_margin, 1'b0, usf_value};
    end
  end

  // Residual sums and modulations of the block. The sums of the current timeslot are
  // copied first, so that neither the update nor the family compare passes the
  // timeslot mux. The update adds one ten-bit chunk a cycle, from the cycle of
  // classified on, and carries between the chunks.
  localparam int Chunk = 10;

  logic [29:0]      block_sum [2];
  logic             block_first;
  logic [1:0]       add_phase;
  logic [Chunk-1:0] add_base [2];
  logic [Chunk-1:0] add_resid [2];
  logic             add_carry [2];
  logic [Chunk:0]   add_result [2];
  logic [29:0]      resid [2];

  assign resid[0] = 30'(est_resid_gmsk);
  assign resid[1] = 30'(est_resid_8psk);

  // The copy is read only by the update, from classified on, and by the family compare
  // in the last cycle of PackWait. We take it in GateOn, after cur_ts and cur_bnum are
  // set, and again in Finish, after the update. Between those the copy may lag the sums.
  logic clk_block_sum;

  clk_gate u_gate_block_sum (
    .clk     (clk),
    .en      (state == GateOn || state == Finish),
    .test_en (test_en),
    .gclk    (clk_block_sum)
  );

  always_ff @(posedge clk_block_sum) begin
    block_sum[0] <= sum_gmsk[cur_ts];
    block_sum[1] <= sum_8psk[cur_ts];
    block_first <= (cur_bnum == 2'd0);
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      if (classified) begin
        add_base[f] = block_first ? '0 : block_sum[f][Chunk-1:0];
        add_resid[f] = resid[f][Chunk-1:0];
      end else if (add_phase[0]) begin
        add_base[f] = block_first ? '0 : block_sum[f][2*Chunk-1:Chunk];
        add_resid[f] = resid[f][2*Chunk-1:Chunk];
      end else begin
        add_base[f] = block_first ? '0 : block_sum[f][3*Chunk-1:2*Chunk];
        add_resid[f] = resid[f][3*Chunk-1:2*Chunk];
      end
      add_result[f] = (Chunk + 1)'(add_base[f]) + (Chunk + 1)'(add_resid[f]) + (Chunk + 1)'(add_carry[f] && !classified);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_phase <= '0;
      add_carry[0] <= 1'b0;
      add_carry[1] <= 1'b0;
    end else begin
      add_phase <= {add_phase[0], classified};
      add_carry[0] <= add_result[0][Chunk];
      add_carry[1] <= add_result[1][Chunk];
    end
  end

  // Sum chunks, a gate per timeslot and chunk
  logic [2:0] add_chunk;

  assign add_chunk = {add_phase, classified};

  for (genvar t = 0; t < 4; t++) begin : g_sum
    for (genvar k = 0; k < 3; k++) begin : g_chunk
      logic             clk_sum;
      logic [Chunk-1:0] chunk_gmsk;
      logic [Chunk-1:0] chunk_8psk;

      clk_gate u_gate_sum (
        .clk     (clk),
        .en      ((add_chunk[k] && cur_ts == 2'(t)) || !rst_n),
        .test_en (test_en),
        .gclk    (clk_sum)
      );

      always_ff @(posedge clk_sum or negedge rst_n) begin
        if (!rst_n) begin
          chunk_gmsk <= '0;
          chunk_8psk <= '0;
        end else begin
          chunk_gmsk <= add_result[0][Chunk-1:0];
          chunk_8psk <= add_result[1][Chunk-1:0];
        end
      end

      assign sum_gmsk[t][Chunk*k +: Chunk] = chunk_gmsk;
      assign sum_8psk[t][Chunk*k +: Chunk] = chunk_8psk;
    end
  end

  // Burst modulations
  logic clk_mods;

  clk_gate u_gate_mods (
    .clk     (clk),
    .en      (classified || !rst_n),
    .test_en (test_en),
    .gclk    (clk_mods)
  );

  always_ff @(posedge clk_mods or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        mods[t] <= '0;
      end
    end else begin
      mods[cur_ts][cur_bnum] <= est_mod_8psk;
    end
  end

  // Family compare in two halves, the upper half decides unless it is equal
  localparam int Half = 15;

  logic upper_less;
  logic upper_equal;
  logic lower_less;
  logic family_8psk;

  always_ff @(posedge clk) begin
    upper_less <= block_sum[1][29:Half] < block_sum[0][29:Half];
    upper_equal <= block_sum[1][29:Half] == block_sum[0][29:Half];
    lower_less <= block_sum[1][Half-1:0] < block_sum[0][Half-1:0];
  end

  assign family_8psk = upper_less || (upper_equal && lower_less);

  // Sequencing pulses. The gate is open in every cycle that can raise a pulse and in
  // every cycle that a pulse is high, so each pulse still lasts exactly one cycle.
  logic pulse_high;
  logic clk_sequence;

  assign pulse_high = est_start || fwd_start || tr_start || pack_start || pack_half_end
                   || pack_finish || usf_start || classified;

  clk_gate u_gate_sequence (
    .clk     (clk),
    .en      (state == GateOn || state == Finish || state == UsfSetup || est_done || tr_done
              || pulse_high || !rst_n),
    .test_en (test_en),
    .gclk    (clk_sequence)
  );

  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      est_start <= 1'b0;
      fwd_start <= 1'b0;
      tr_start <= 1'b0;
      tr_dir_fwd <= 1'b0;
      pack_start <= 1'b0;
      pack_half_end <= 1'b0;
      pack_finish <= 1'b0;
      usf_start <= 1'b0;
      classified <= 1'b0;
    end else begin
      est_start <= (state == GateOn) && (gate_count == GateDelay);
      fwd_start <= (state == Backward) && tr_done;
      tr_start <= ((state == Estimate) || (state == ForwardLoad)) && est_done;
      pack_start <= (state == Estimate) && est_done;
      pack_half_end <= ((state == Backward) || (state == Forward)) && tr_done;
      pack_finish <= (state == Finish);
      usf_start <= (state == UsfSetup);
      classified <= (state == Estimate) && est_done;

      if (state == Estimate && est_done) begin
        tr_dir_fwd <= 1'b0;
      end
      if (state == ForwardLoad && est_done) begin
        tr_dir_fwd <= 1'b1;
      end
    end
  end

  // Classified burst
  logic clk_class;

  clk_gate u_gate_class (
    .clk     (clk),
    .en      ((state == Estimate && est_done) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_class)
  );

  always_ff @(posedge clk_class or negedge rst_n) begin
    if (!rst_n) begin
      pack_ts <= '0;
      pack_bnum <= '0;
      class_ts <= '0;
      class_bnum <= '0;
      st_mod_8psk <= 1'b0;
    end else begin
      pack_ts <= cur_ts;
      pack_bnum <= cur_bnum;
      class_ts <= cur_ts;
      class_bnum <= cur_bnum;
      st_mod_8psk <= est_mod_8psk;
    end
  end

  // Correlator setup
  logic clk_usf;

  clk_gate u_gate_usf (
    .clk     (clk),
    .en      ((state == PackWait && pack_done) || state == UsfSetup || !rst_n),
    .test_en (test_en),
    .gclk    (clk_usf)
  );

  always_ff @(posedge clk_usf or negedge rst_n) begin
    if (!rst_n) begin
      usf_family <= 1'b0;
      usf_mods <= '0;
      usf_len <= '0;
    end else begin
      if (state == PackWait) begin
        usf_mods <= mods[cur_ts];
      end
      if (state == UsfSetup) begin
        usf_family <= family_8psk;
        usf_len <= family_8psk ? cfg_usf_len_8psk : cfg_usf_len_gmsk;
      end
    end
  end

  // Ownership of the soft-bit buffers. The gate is open in the states that hand over or
  // take back, while a pulse is high, while a release or take-back comes in, and while
  // the fabric is in reset.
  logic clk_owner;

  clk_gate u_gate_owner (
    .clk     (clk),
    .en      (state == TakebackIssue || state == TakebackWait || state == Handover
              || (|handover) || (|takeback) || st_overrun || (|release_seen)
              || (|takeback_done) || !fab_active || !rst_n),
    .test_en (test_en),
    .gclk    (clk_owner)
  );

  always_ff @(posedge clk_owner or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      handover <= '0;
      takeback <= '0;
      st_overrun <= 1'b0;
    end else begin
      handover <= '0;
      takeback <= '0;
      st_overrun <= 1'b0;

      owner <= owner & ~release_seen & ~takeback_done;

      if (state == TakebackIssue && fab_active && owner[cur_ts] && !sb_busy[cur_ts]
          && !release_seen[cur_ts]) begin
        takeback[cur_ts] <= 1'b1;
      end
      if (state == TakebackWait && takeback_done[cur_ts]) begin
        st_overrun <= takeback_overrun[cur_ts];
      end

      if (state == Handover && fab_active && !sb_busy[cur_ts]) begin
        handover[cur_ts] <= 1'b1;
        owner[cur_ts] <= 1'b1;
      end

      if (!fab_active) begin
        owner <= '0;
      end
    end
  end

  // Clock gate of the estimator and trellis
  logic burst_gate;

  assign burst_gate = (state_next == GateOn) || (state_next == Estimate) || (state_next == Backward)
                   || (state_next == ForwardLoad) || (state_next == Forward);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en <= 1'b0;
    end else begin
      gate_en <= burst_gate || rb_pending;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
      st_burst_done <= 1'b0;
      st_usf_valid <= 1'b0;
    end else begin
      st_busy <= (state_next != Idle);
      st_burst_done <= (state == PackWait) && pack_done;
      st_usf_valid <= (state == UsfRun) && usf_done;
    end
  end

endmodule
