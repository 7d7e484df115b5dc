// Trellis of one half. After a short prologue that fetches the first sample and sets up
// the start metrics, each step issues one branch per lane a cycle for 32 / N_LANES (GMSK)
// or 64 / N_LANES (8PSK) cycles and then waits seven cycles for its last branch to reach
// the metric store. The branch slot travels down a shared control pipeline that every lane
// decodes with its own lane number.

module eq_trellis #(
  parameter int N_LANES = 4
) (
  input  logic               clk,
  input  logic               clk_free,
  input  logic               clock_on,
  input  logic               test_en,
  input  logic               rst_n,
  input  logic               start,
  input  logic               dir_fwd,
  input  logic               mod_8psk,
  input  logic [2:0]         offset,
  input  logic [2:0]         fwd_offset,
  input  logic [25:0]        tsc,
  input  logic [3:0]         bm_shift,
  output logic               rd_en,
  output logic [7:0]         rd_addr,
  input  logic [31:0]        rd_data,
  input  logic               tf_we0,
  input  logic               tf_we1,
  input  logic [4:0]         tf_waddr0,
  input  logic [4:0]         tf_waddr1,
  input  logic [19:0]        tf_wdata0,
  input  logic [19:0]        tf_wdata1,
  input  logic               rb_req,
  input  logic [4:0]         rb_addr,
  output logic               rb_done,
  output logic [19:0]        rb_data,
  output logic               soft_valid,
  output logic [8:0]         soft_index,
  output logic signed [19:0] soft_diff,
  output logic               done
);

  localparam int GMSK_SLOTS = 32 / N_LANES;
  localparam int PSK_SLOTS = 64 / N_LANES;
  localparam int PROLOGUE = 8;

  // Half settings, held locally to keep their fan-out inside the trellis
  logic       psk;
  logic       forward;
  logic [3:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psk <= 1'b0;
      forward <= 1'b0;
      shift <= '0;
    end else if (start) begin
      psk <= mod_8psk;
      forward <= dir_fwd;
      shift <= bm_shift;
    end
  end

  // Step sequencer
  logic       prologue;
  logic       running;
  logic [5:0] cycle;
  logic [5:0] step;
  logic [5:0] slots;
  logic [5:0] last_cycle;
  logic [5:0] final_step;
  logic       step_end;
  logic       last_step;

  assign slots = psk ? 6'(PSK_SLOTS) : 6'(GMSK_SLOTS);
  assign last_cycle = slots + 6'd6;
  assign final_step = psk ? 6'd58 : 6'd61;
  assign last_step = step == final_step;
  assign step_end = running && cycle == last_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue <= 1'b0;
      running <= 1'b0;
      cycle <= '0;
      step <= '0;
    end else if (start) begin
      prologue <= 1'b1;
      running <= 1'b0;
      cycle <= '0;
      step <= '0;
    end else if (prologue) begin
      if (cycle == 6'(PROLOGUE - 1)) begin
        prologue <= 1'b0;
        running <= 1'b1;
        cycle <= '0;
      end else begin
        cycle <= cycle + 6'd1;
      end
    end else if (running) begin
      if (step_end) begin
        running <= !last_step;
        cycle <= '0;
        step <= step + 6'd1;
      end else begin
        cycle <= cycle + 6'd1;
      end
    end
  end

  // Step strobes, registered because each one fans out to a whole bank
  logic prologue_first;
  logic prologue_last;
  logic first_cycle;
  logic swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue_first <= 1'b0;
      prologue_last <= 1'b0;
      first_cycle <= 1'b0;
      swap <= 1'b0;
    end else begin
      prologue_first <= start;
      prologue_last <= !start && prologue && cycle == 6'(PROLOGUE - 2);
      first_cycle <= !start && ((prologue && cycle == 6'(PROLOGUE - 1)) || (step_end && !last_step));
      swap <= !start && running && cycle == last_cycle - 6'd1 && !last_step;
    end
  end

  logic       fetch;
  logic [5:0] fetch_step;
  logic       advance;
  logic       dfe_init;
  logic       dfe_step;
  logic       merge_init;

  assign fetch = prologue_first || (first_cycle && !last_step);
  assign fetch_step = prologue ? 6'd0 : step + 6'd1;
  assign advance = prologue_last || swap;
  assign dfe_init = prologue_first && psk;
  assign dfe_step = first_cycle && psk;
  assign merge_init = prologue_last;

  // Tail steps count only the branches whose tail symbols are 0
  logic [3:0] tail_mask;
  logic       tail_8psk;

  assign tail_8psk = psk && last_step;

  always_comb begin
    tail_mask = 4'b0000;
    if (!psk) begin
      case (step)
        6'd58: tail_mask = 4'b0001;
        6'd59: tail_mask = 4'b0011;
        6'd60: tail_mask = 4'b0111;
        6'd61: tail_mask = 4'b1110;
        default: tail_mask = 4'b0000;
      endcase
    end
  end

  // Branch control pipeline
  logic       issue_valid;
  logic [4:0] issue_slot;
  logic [5:1] slot_valid;
  logic [5:1][4:0] slot;

  assign issue_valid = running && cycle < slots;
  assign issue_slot = cycle[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[4:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot <= {slot[4:1], issue_slot};
  end

  // Training history u_-1 to u_-4
  logic [3:0] history;

  assign history = forward ? {tsc[22], tsc[23], tsc[24], tsc[25]} : tsc[3:0];

  // Tap file
  logic [N_LANES+1:0][4:0]  tap_addr;
  logic [N_LANES+1:0][19:0] tap_data;
  logic                     dfe_busy;

  tap_rf #(
    .N_LANES (N_LANES)
  ) u_tap_rf (
    .clk            (clk),
    .clk_free       (clk_free),
    .clock_on       (clock_on),
    .test_en        (test_en),
    .rst_n          (rst_n),
    .we0            (tf_we0),
    .waddr0         (tf_waddr0),
    .wdata0         (tf_wdata0),
    .we1            (tf_we1),
    .waddr1         (tf_waddr1),
    .wdata1         (tf_wdata1),
    .rd_addr        (tap_addr),
    .rd_en          (issue_valid || dfe_busy),
    .last_port_busy (dfe_busy),
    .rd_data        (tap_data),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_done        (rb_done),
    .rb_data        (rb_data)
  );

  // Samples
  logic signed [9:0] sample_i;
  logic signed [9:0] sample_q;

  sample_feed u_sample_feed (
    .clk_free   (clk_free),
    .clock_on   (clock_on),
    .test_en    (test_en),
    .rst_n      (rst_n),
    .mod_8psk   (psk),
    .dir_fwd    (forward),
    .offset     (offset),
    .fwd_offset (fwd_offset),
    .fetch      (fetch),
    .fetch_step (fetch_step),
    .advance    (advance),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rho_i      (sample_i),
    .rho_q      (sample_q)
  );

  // Decision feedback
  logic [7:0][2:0]  survivor1;
  logic [7:0][2:0]  survivor2;
  logic [3:0][19:0] t1;
  logic [7:0][23:0] h_prev;

  dfe_term u_dfe_term (
    .clk_free       (clk_free),
    .clock_on       (clock_on),
    .test_en        (test_en),
    .rst_n          (rst_n),
    .init           (dfe_init),
    .history_negate (history[3:1]),
    .step_start     (dfe_step),
    .load_history   (merge_init),
    .swap           (swap),
    .survivor1      (survivor1),
    .survivor2      (survivor2),
    .addr_a         (tap_addr[N_LANES]),
    .addr_b         (tap_addr[N_LANES+1]),
    .busy_b         (dfe_busy),
    .data_a         (tap_data[N_LANES]),
    .data_b         (tap_data[N_LANES+1]),
    .t1             (t1),
    .h_prev         (h_prev)
  );

  // Lanes
  logic signed [12:0]            rho_i;
  logic signed [12:0]            rho_q;
  logic [15:0][19:0]             pm;
  logic [N_LANES-1:0][19:0]      lane_best;
  logic [N_LANES-1:0][2:0]       lane_source;
  logic [N_LANES-1:0][5:0][19:0] lane_min;
  logic [N_LANES-1:0][5:0]       lane_found;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    bm_lane #(
      .N_LANES (N_LANES),
      .LANE    (l)
    ) u_lane (
      .clk          (clk),
      .clk_free     (clk_free),
      .clock_on     (clock_on),
      .test_en      (test_en),
      .rst_n        (rst_n),
      .mod_8psk     (psk),
      .bm_shift     (shift),
      .tail_mask    (tail_mask),
      .tail_8psk    (tail_8psk),
      .issue_slot   (issue_slot),
      .diff_slot    (slot[1]),
      .square_valid (slot_valid[2]),
      .square_slot  (slot[2]),
      .tap_addr     (tap_addr[l]),
      .tap_data     (tap_data[l]),
      .rho_i        (rho_i),
      .rho_q        (rho_q),
      .pm           (pm),
      .best         (lane_best[l]),
      .best_source  (lane_source[l]),
      .soft_min     (lane_min[l]),
      .soft_found   (lane_found[l])
    );
  end

  // Merge and metric store
  acs_merge #(
    .N_LANES (N_LANES)
  ) u_acs_merge (
    .clk          (clk),
    .clk_free     (clk_free),
    .clock_on     (clock_on),
    .test_en      (test_en),
    .rst_n        (rst_n),
    .mod_8psk     (psk),
    .dir_fwd      (forward),
    .init         (merge_init),
    .known_state  (psk ? {1'b0, history[0], 2'd0} : history),
    .known_s1     ({history[1], 2'd0}),
    .known_s2     ({history[2], 2'd0}),
    .swap         (swap),
    .issue_slot   (issue_slot),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .t1           (t1),
    .h_prev       (h_prev),
    .rho_i        (rho_i),
    .rho_q        (rho_q),
    .pm           (pm),
    .survivor1    (survivor1),
    .survivor2    (survivor2),
    .result_valid (slot_valid[5]),
    .result_slot  (slot[5]),
    .lane_best    (lane_best),
    .lane_source  (lane_source),
    .lane_min     (lane_min),
    .lane_found   (lane_found),
    .step         (step),
    .last_step    (last_step),
    .soft_valid   (soft_valid),
    .soft_index   (soft_index),
    .soft_diff    (soft_diff),
    .done         (done)
  );

endmodule
