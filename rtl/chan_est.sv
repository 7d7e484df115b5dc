// Channel estimator
//
// On est_start we stream the training samples through one derotator, in a taps pass and a residual
// pass for GMSK and then for 8PSK. A taps pass adds each sample into five correlation registers,
// and a residual pass subtracts the expected sample, taken from a signed tap sum, and squares the
// error. The squarers then give the 8PSK tap energies for the offsets D and F, and when GMSK wins
// its taps pass runs again, because we keep one tap set only. The tap sum also loads two tap file
// entries a cycle, for either half.

module chan_est (
  input  logic        clk_free,
  input  logic        clock_on,
  input  logic        test_en,
  input  logic        rst_n,
  input  logic        est_start,
  input  logic        fwd_start,
  input  logic [25:0] tsc,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        tf_we0,
  output logic        tf_we1,
  output logic [4:0]  tf_waddr0,
  output logic [4:0]  tf_waddr1,
  output logic [19:0] tf_wdata0,
  output logic [19:0] tf_wdata1,
  output logic        done,
  output logic        mod_8psk,
  output logic [2:0]  offset,
  output logic [2:0]  fwd_offset,
  output logic [27:0] resid_gmsk,
  output logic [27:0] resid_8psk
);

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    DECIDE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    ITEM_TAPS,
    ITEM_RESID,
    ITEM_EMAX,
    ITEM_ECOUNT,
    ITEM_LOAD
  } item_kind_t;

  typedef struct packed {
    item_kind_t kind;
    logic       mod;
    logic       last;
    logic [4:0] index;
    logic [3:0] phase;
  } item_t;

  localparam logic [2:0] SEG_TAPS_GMSK = 3'd0;
  localparam logic [2:0] SEG_RESID_GMSK = 3'd1;
  localparam logic [2:0] SEG_TAPS_8PSK = 3'd2;
  localparam logic [2:0] SEG_RESID_8PSK = 3'd3;
  localparam logic [2:0] SEG_EMAX = 3'd4;
  localparam logic [2:0] SEG_ECOUNT = 3'd5;
  localparam logic [2:0] SEG_TAPS_AGAIN = 3'd6;
  localparam logic [2:0] SEG_LOAD = 3'd7;
  localparam int STAGES = 7;

  function automatic logic [11:0] sat12(input logic signed [15:0] x);
    if (x > 16'sd2047) begin
      sat12 = 12'h7ff;
    end else if (x < -16'sd2048) begin
      sat12 = 12'h800;
    end else begin
      sat12 = x[11:0];
    end
  endfunction

  function automatic logic [9:0] sat10(input logic signed [15:0] x);
    if (x > 16'sd511) begin
      sat10 = 10'h1ff;
    end else if (x < -16'sd512) begin
      sat10 = 10'h200;
    end else begin
      sat10 = x[9:0];
    end
  endfunction

  function automatic logic [9:0] round2_sat10(input logic signed [15:0] x);
    logic signed [15:0] rounded;
    rounded = (x + 16'sd2) >>> 2;
    round2_sat10 = sat10(rounded);
  endfunction

  function automatic logic [9:0] round12_sat10(input logic signed [26:0] x);
    logic signed [15:0] rounded;
    rounded = 16'((x + 27'sd2048) >>> 12);
    round12_sat10 = sat10(rounded);
  endfunction

  function automatic logic is_kind(input logic valid, input item_kind_t item, input item_kind_t kind);
    is_kind = valid && item == kind;
  endfunction

  state_t          state;
  logic [2:0]      segment;
  logic [4:0]      index;
  logic            segment_last;
  logic            hold;
  logic            load_fwd;
  logic            est_op;
  logic            mod_work;
  logic            psk_wins;
  logic [2:0]      d_count;
  logic            d_counting;
  logic [3:0]      fwd_below;
  logic [27:0]     e_gmsk;
  logic [27:0]     e_resid;
  logic            pipe_empty;
  logic            issue_valid;
  item_t           issue;
  logic [STAGES:1] pipe_valid;
  item_t           pipe [1:STAGES];

  assign pipe_empty = ~|pipe_valid;
  assign psk_wins = e_resid < e_gmsk;

  // Segment table
  logic [7:0] sample;

  assign sample = 8'd61 + {3'd0, index};

  always_comb begin
    issue = '0;
    issue.index = index;
    case (segment)
      SEG_TAPS_GMSK, SEG_TAPS_AGAIN: begin
        issue.kind = ITEM_TAPS;
        segment_last = index == 5'd24;
      end
      SEG_TAPS_8PSK: begin
        issue.kind = ITEM_TAPS;
        issue.mod = 1'b1;
        segment_last = index == 5'd24;
      end
      SEG_RESID_GMSK: begin
        issue.kind = ITEM_RESID;
        segment_last = index == 5'd25;
      end
      SEG_RESID_8PSK: begin
        issue.kind = ITEM_RESID;
        issue.mod = 1'b1;
        segment_last = index == 5'd25;
      end
      SEG_EMAX: begin
        issue.kind = ITEM_EMAX;
        issue.mod = 1'b1;
        segment_last = index == 5'd4;
      end
      SEG_ECOUNT: begin
        issue.kind = ITEM_ECOUNT;
        issue.mod = 1'b1;
        segment_last = index == 5'd3;
      end
      default: begin
        issue.kind = ITEM_LOAD;
        issue.mod = mod_work;
        segment_last = index == 5'd15;
      end
    endcase
    issue.last = segment_last;
    if (issue.mod) begin
      issue.phase = sample[3:0] + {sample[2:0], 1'b0};
    end else begin
      issue.phase = {sample[1:0], 2'b00};
    end
  end

  // The taps of a taps pass are rounded in stage 6 and first summed in stage 4 of the next
  // reader, so a reader starts once the last taps item has left stage 2.
  assign hold = index == 5'd0 && |pipe_valid[2:1]
                && (segment == SEG_RESID_GMSK || segment == SEG_RESID_8PSK || segment == SEG_LOAD);
  assign issue_valid = state == STREAM && !hold;

  // Estimate clock
  // done is part of the enable, so that its pulse clears in the first idle cycle. This gate,
  // the derotator's and the results' are also open in reset, because a simulation that starts
  // with rst_n low applies the reset only at a clock edge.
  logic estimate_on;
  logic clk_estimate;

  assign estimate_on = state != IDLE || est_start || fwd_start || done;

  clk_gate u_gate_estimate (
    .clk     (clk_free),
    .en      ((clock_on && estimate_on) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_estimate)
  );

  // Sequencer
  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      segment <= '0;
      index <= '0;
      load_fwd <= 1'b0;
      est_op <= 1'b0;
      mod_work <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          index <= '0;
          if (est_start) begin
            state <= STREAM;
            segment <= SEG_TAPS_GMSK;
            est_op <= 1'b1;
            load_fwd <= 1'b0;
          end else if (fwd_start) begin
            state <= STREAM;
            segment <= SEG_LOAD;
            est_op <= 1'b0;
            load_fwd <= 1'b1;
          end
        end
        STREAM: begin
          if (issue_valid) begin
            if (segment_last) begin
              index <= '0;
              segment <= segment + 3'd1;
              if (segment == SEG_ECOUNT) begin
                state <= DECIDE;
              end else if (segment == SEG_LOAD) begin
                state <= FINISH;
              end
            end else begin
              index <= index + 5'd1;
            end
          end
        end
        DECIDE: begin
          if (pipe_empty) begin
            state <= STREAM;
            mod_work <= psk_wins;
            segment <= psk_wins ? SEG_LOAD : SEG_TAPS_AGAIN;
          end
        end
        default: begin
          if (pipe_empty) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Burst buffer read
  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en <= issue_valid && (issue.kind == ITEM_TAPS || issue.kind == ITEM_RESID);
      rd_addr <= sample;
    end
  end

  // Item pipeline
  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk_estimate) begin
    pipe[1] <= issue;
    for (int s = 2; s <= STAGES; s++) begin
      pipe[s] <= pipe[s-1];
    end
  end

  // Derotation, stages 3 and 4
  logic        derotate_in;
  logic        window_step;
  logic        y_valid;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic        clk_derotate;

  assign derotate_in = is_kind(pipe_valid[3], pipe[3].kind, ITEM_TAPS)
                       || is_kind(pipe_valid[3], pipe[3].kind, ITEM_RESID);

  // The derotator's clock runs while its input, inner or output valid flag is set, so that the
  // flags clear. Its inner flag is window_step here, which follows derotate_in by a cycle.
  clk_gate u_gate_derotate (
    .clk     (clk_free),
    .en      ((clock_on && (derotate_in || window_step || y_valid)) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_derotate)
  );

  derotate u_derotate (
    .clk       (clk_derotate),
    .rst_n     (rst_n),
    .in_valid  (derotate_in),
    .in_i      (rd_data[11:0]),
    .in_q      (rd_data[27:16]),
    .phase     (pipe[3].phase),
    .out_valid (y_valid),
    .out_i     (y_i),
    .out_q     (y_q)
  );

  // Training window, stepped by the items in stage 4
  logic [25:0] tsc_ahead;
  logic [3:0]  tsc_behind;
  logic [4:0]  window_neg;

  assign window_neg = {tsc_behind, tsc_ahead[0]};
  assign window_step = is_kind(pipe_valid[4], pipe[4].kind, ITEM_TAPS)
                       || is_kind(pipe_valid[4], pipe[4].kind, ITEM_RESID);

  always_ff @(posedge clk_estimate) begin
    if (state == IDLE && est_start) begin
      tsc_ahead <= tsc;
      tsc_behind <= '0;
    end else if (window_step) begin
      if (pipe[4].last) begin
        tsc_ahead <= tsc;
        tsc_behind <= '0;
      end else begin
        tsc_ahead <= tsc_ahead >> 1;
        tsc_behind <= window_neg[3:0];
      end
    end
  end

  // Tap weights, stage 4
  logic [4:0] weight_en;
  logic [4:0] weight_neg;
  logic [4:0] item_index;
  logic [2:0] load_tap;
  logic [3:0] load_reach;
  logic [3:0] fwd_reach;

  assign item_index = pipe[4].index;
  assign load_tap = item_index[3:1];
  assign load_reach = {1'b0, load_tap} + {1'b0, d_count};
  assign fwd_reach = {1'b0, load_tap} + {1'b0, fwd_offset};

  always_comb begin
    weight_en = '0;
    weight_neg = '0;
    case (pipe[4].kind)
      ITEM_TAPS: begin
        weight_neg = window_neg;
        for (int k = 0; k < 5; k++) begin
          weight_en[k] = item_index >= 5'(k + 5) && item_index <= 5'(k + 20);
        end
      end
      ITEM_RESID: begin
        weight_neg = window_neg;
        for (int k = 0; k < 5; k++) begin
          weight_en[k] = item_index >= 5'(k);
        end
      end
      ITEM_EMAX: begin
        weight_en = 5'b10000 >> item_index[2:0];
      end
      ITEM_ECOUNT: begin
        weight_en = 5'b10000 >> item_index[2:0];
      end
      default: begin
        if (!pipe[4].mod) begin
          weight_en = 5'b11111;
          if (load_fwd) begin
            weight_neg = item_index;
          end else begin
            weight_neg = {item_index[0], item_index[1], item_index[2], item_index[3], 1'b0};
          end
        end else if (load_fwd) begin
          // Taps past h[4] shift out of the one-hot and load as zero. This covers entries 20
          // to 31 as well as the last F taps.
          weight_en = 5'b00001 << fwd_reach;
        end else begin
          weight_en = 5'b10000 >> load_reach;
        end
      end
    endcase
  end

  // Signed tap sum, stage 4
  logic signed [16:0] acc_i [5];
  logic signed [16:0] acc_q [5];
  logic signed [11:0] tap_i [5];
  logic signed [11:0] tap_q [5];
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic signed [14:0] e_i;
  logic signed [14:0] e_q;
  logic [4:0]         acc_en;
  logic [4:0]         acc_neg;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      tap_i[k] = acc_i[k][11:0];
      tap_q[k] = acc_q[k][11:0];
    end
  end

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < 5; k++) begin
      if (weight_en[k]) begin
        if (weight_neg[k]) begin
          sum_i = sum_i - 15'(tap_i[k]);
          sum_q = sum_q - 15'(tap_q[k]);
        end else begin
          sum_i = sum_i + 15'(tap_i[k]);
          sum_q = sum_q + 15'(tap_q[k]);
        end
      end
    end
  end

  always_ff @(posedge clk_estimate) begin
    if (pipe_valid[4]) begin
      e_i <= sum_i;
      e_q <= sum_q;
      acc_en <= weight_en;
      acc_neg <= weight_neg;
    end
  end

  // Correlation, stage 5, and tap rounding, stage 6
  logic signed [11:0] y_sample_i;
  logic signed [11:0] y_sample_q;
  logic               acc_update;
  logic               acc_round;

  assign y_sample_i = y_i;
  assign y_sample_q = y_q;
  assign acc_update = y_valid && pipe[5].kind == ITEM_TAPS;
  assign acc_round = is_kind(pipe_valid[6], pipe[6].kind, ITEM_TAPS) && pipe[6].last;

  logic clk_accumulate;

  clk_gate u_gate_accumulate (
    .clk     (clk_free),
    .en      (clock_on && (acc_update || acc_round)),
    .test_en (test_en),
    .gclk    (clk_accumulate)
  );

  // The start value of 8 is the rounding of the divide by 16. The first item of a pass has no
  // enabled tap, so it only clears.
  always_ff @(posedge clk_accumulate) begin
    for (int k = 0; k < 5; k++) begin
      if (acc_round) begin
        acc_i[k] <= 17'(signed'(sat12(16'(acc_i[k] >>> 4))));
        acc_q[k] <= 17'(signed'(sat12(16'(acc_q[k] >>> 4))));
      end else if (acc_update && pipe[5].index == 5'd0) begin
        acc_i[k] <= 17'sd8;
        acc_q[k] <= 17'sd8;
      end else if (acc_update && acc_en[k]) begin
        if (acc_neg[k]) begin
          acc_i[k] <= acc_i[k] - 17'(y_sample_i);
          acc_q[k] <= acc_q[k] - 17'(y_sample_q);
        end else begin
          acc_i[k] <= acc_i[k] + 17'(y_sample_i);
          acc_q[k] <= acc_q[k] + 17'(y_sample_q);
        end
      end
    end
  end

  // Residual and tap energy, stages 5 to 7
  logic signed [11:0] d_i;
  logic signed [11:0] d_q;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic [22:0]        square_i;
  logic [22:0]        square_q;
  logic [23:0]        energy;
  logic [23:0]        e_max;
  logic               energy_below;

  always_ff @(posedge clk_estimate) begin
    if (is_kind(pipe_valid[5], pipe[5].kind, ITEM_RESID)) begin
      d_i <= sat12(16'(y_sample_i) - 16'(e_i));
      d_q <= sat12(16'(y_sample_q) - 16'(e_q));
    end else if (pipe_valid[5]) begin
      d_i <= e_i[11:0];
      d_q <= e_q[11:0];
    end
  end

  assign product_i = d_i * d_i;
  assign product_q = d_q * d_q;

  always_ff @(posedge clk_estimate) begin
    if (pipe_valid[6]) begin
      square_i <= product_i[22:0];
      square_q <= product_q[22:0];
    end
  end

  assign energy = {1'b0, square_i} + {1'b0, square_q};
  assign energy_below = {energy, 4'd0} < {4'd0, e_max};

  logic energy_item;
  logic clk_energy;

  assign energy_item = pipe[7].kind == ITEM_RESID || pipe[7].kind == ITEM_EMAX
                       || pipe[7].kind == ITEM_ECOUNT;

  clk_gate u_gate_energy (
    .clk     (clk_free),
    .en      (clock_on && pipe_valid[7] && energy_item),
    .test_en (test_en),
    .gclk    (clk_energy)
  );

  always_ff @(posedge clk_energy) begin
    if (pipe_valid[7]) begin
      case (pipe[7].kind)
        ITEM_RESID: begin
          if (pipe[7].index == 5'd0) begin
            e_resid <= {4'd0, energy};
            if (pipe[7].mod) begin
              e_gmsk <= e_resid;
            end
          end else begin
            e_resid <= e_resid + {4'd0, energy};
          end
        end
        ITEM_EMAX: begin
          if (pipe[7].index == 5'd0 || energy > e_max) begin
            e_max <= energy;
          end
          // h[0] comes last and is held to the largest of h[4] to h[1]. A larger h[0] fails
          // that test as it fails the one against all five, so the answer is the same.
          if (pipe[7].index == 5'd4) begin
            fwd_below[0] <= energy_below;
          end
        end
        ITEM_ECOUNT: begin
          if (pipe[7].index == 5'd0) begin
            d_count <= {2'd0, energy_below};
            d_counting <= energy_below;
          end else if (d_counting && energy_below) begin
            d_count <= d_count + 3'd1;
          end else begin
            d_counting <= 1'b0;
          end
          if (pipe[7].index != 5'd0) begin
            fwd_below[2'(5'd4 - pipe[7].index)] <= energy_below;
          end
        end
        default: ;
      endcase
    end
  end

  // Tap file loads
  logic gmsk_load;
  logic psk_load;
  logic clk_tap_load;

  assign gmsk_load = is_kind(pipe_valid[5], pipe[5].kind, ITEM_LOAD) && !pipe[5].mod;
  assign psk_load = is_kind(pipe_valid[6], pipe[6].kind, ITEM_LOAD) && pipe[6].mod;

  clk_gate u_gate_tap_load (
    .clk     (clk_free),
    .en      (clock_on && (is_kind(pipe_valid[5], pipe[5].kind, ITEM_LOAD) || psk_load)),
    .test_en (test_en),
    .gclk    (clk_tap_load)
  );

  // Tap file, port 0 at stage 5
  logic               rotate_quarter;
  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;

  assign rotate_quarter = pipe[5].mod && pipe[5].index[0];
  assign entry_i = rotate_quarter ? -16'(e_q) : 16'(e_i);
  assign entry_q = rotate_quarter ? 16'(e_i) : 16'(e_q);

  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      tf_we0 <= 1'b0;
    end else begin
      tf_we0 <= is_kind(pipe_valid[5], pipe[5].kind, ITEM_LOAD);
    end
  end

  always_ff @(posedge clk_tap_load) begin
    if (is_kind(pipe_valid[5], pipe[5].kind, ITEM_LOAD)) begin
      tf_waddr0 <= pipe[5].mod ? {pipe[5].index[3:0], 1'b0} : pipe[5].index;
      tf_wdata0 <= {round2_sat10(entry_q), round2_sat10(entry_i)};
    end
  end

  // Tap file, port 1, GMSK at stage 5 and 8PSK at stages 5 and 6
  // GMSK entry b + 16 differs from entry b only in the sign of c[4].
  logic signed [11:0] oldest_i;
  logic signed [11:0] oldest_q;
  logic signed [12:0] pair_i;
  logic signed [12:0] pair_q;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;

  assign oldest_i = load_fwd ? tap_i[4] : tap_i[0];
  assign oldest_q = load_fwd ? tap_q[4] : tap_q[0];

  always_ff @(posedge clk_tap_load) begin
    if (is_kind(pipe_valid[5], pipe[5].kind, ITEM_LOAD) && pipe[5].mod) begin
      if (!pipe[5].index[0]) begin
        pair_i <= 13'(e_i) - 13'(e_q);
        pair_q <= 13'(e_i) + 13'(e_q);
      end else begin
        pair_i <= -13'(e_i) - 13'(e_q);
        pair_q <= 13'(e_i) - 13'(e_q);
      end
    end
  end

  assign scaled_i = pair_i * 24'sd724;
  assign scaled_q = pair_q * 24'sd724;

  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      tf_we1 <= 1'b0;
    end else begin
      tf_we1 <= gmsk_load || psk_load;
    end
  end

  always_ff @(posedge clk_tap_load) begin
    if (gmsk_load) begin
      tf_waddr1 <= {1'b1, pipe[5].index[3:0]};
      tf_wdata1 <= {round2_sat10(16'(e_q) - 16'(oldest_q) * 16'sd2),
                    round2_sat10(16'(e_i) - 16'(oldest_i) * 16'sd2)};
    end else if (psk_load) begin
      tf_waddr1 <= {pipe[6].index[3:0], 1'b1};
      tf_wdata1 <= {round12_sat10(27'(scaled_q)), round12_sat10(27'(scaled_i))};
    end
  end

  // Completion
  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= state == FINISH && pipe_empty;
    end
  end

  // Held results
  logic clk_result;

  clk_gate u_gate_result (
    .clk     (clk_free),
    .en      ((clock_on && state == FINISH && pipe_empty && est_op) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_result)
  );

  // Forward offset F, the leading taps from h[0] below the threshold
  logic [2:0] fwd_count;

  always_comb begin
    if (!fwd_below[0]) begin
      fwd_count = 3'd0;
    end else if (!fwd_below[1]) begin
      fwd_count = 3'd1;
    end else if (!fwd_below[2]) begin
      fwd_count = 3'd2;
    end else if (!fwd_below[3]) begin
      fwd_count = 3'd3;
    end else begin
      fwd_count = 3'd4;
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      mod_8psk <= 1'b0;
      offset <= '0;
      fwd_offset <= '0;
      resid_gmsk <= '0;
      resid_8psk <= '0;
    end else begin
      mod_8psk <= mod_work;
      offset <= mod_work ? d_count : 3'd0;
      fwd_offset <= mod_work ? fwd_count : 3'd0;
      resid_gmsk <= e_gmsk;
      resid_8psk <= e_resid;
    end
  end

endmodule
