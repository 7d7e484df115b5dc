// Merge and metric store of the trellis. A step reads one bank of path metrics and
// survivors and writes the other, because its first destinations are written while its
// last ones still read the old values. The metrics the lanes fetch are a copy taken at
// the step boundary, which keeps the bank select out of their muxes. At each step end
// the lanes' soft-bit minima are folded one lane a cycle and sent out as raw soft values.

module acs_merge #(
  parameter int N_LANES = 4
) (
  input  logic                          clk,
  input  logic                          clk_free,
  input  logic                          clock_on,
  input  logic                          test_en,
  input  logic                          rst_n,
  input  logic                          mod_8psk,
  input  logic                          dir_fwd,
  input  logic                          init,
  input  logic [3:0]                    known_state,
  input  logic [2:0]                    known_s1,
  input  logic [2:0]                    known_s2,
  input  logic                          swap,
  input  logic [4:0]                    issue_slot,
  input  logic signed [9:0]             sample_i,
  input  logic signed [9:0]             sample_q,
  input  logic [3:0][19:0]              t1,
  input  logic [7:0][23:0]              h_prev,
  output logic signed [12:0]            rho_i,
  output logic signed [12:0]            rho_q,
  output logic [15:0][19:0]             pm,
  output logic [7:0][2:0]               survivor1,
  output logic [7:0][2:0]               survivor2,
  input  logic                          result_valid,
  input  logic [4:0]                    result_slot,
  input  logic [N_LANES-1:0][19:0]      lane_best,
  input  logic [N_LANES-1:0][2:0]       lane_source,
  input  logic [N_LANES-1:0][5:0][19:0] lane_min,
  input  logic [N_LANES-1:0][5:0]       lane_found,
  input  logic [5:0]                    step,
  input  logic                          last_step,
  output logic                          soft_valid,
  output logic [8:0]                    soft_index,
  output logic signed [19:0]            soft_diff,
  output logic                          done
);

  localparam int GMSK_SLOTS = 32 / N_LANES;
  localparam int PSK_SLOTS = 64 / N_LANES;
  localparam int LANE_BITS = (N_LANES > 4) ? 3 : (N_LANES > 2) ? 2 : 1;

  function automatic logic signed [10:0] term(input logic [9:0] part, input logic negate);
    logic signed [10:0] value;
    value = 11'(signed'(part));
    term = negate ? -value : value;
  endfunction

  function automatic logic better(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    better = difference[19];
  endfunction

  // Bank select
  logic read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (swap) begin
      read_bank <= !read_bank;
    end
  end

  logic [1:0][7:0][2:0]  bank_s1;
  logic [1:0][7:0][2:0]  bank_s2;

  assign survivor1 = bank_s1[read_bank];
  assign survivor2 = bank_s2[read_bank];

  // Survivor s1 of the next branch's source, looked up a cycle early to keep the bank mux
  // out of the sample path. At a swap it comes from the bank that the next step reads.
  logic [2:0] feedback_index;
  logic [2:0] next_source;

  assign next_source = issue_slot[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (init) begin
      feedback_index <= known_s1;
    end else if (swap) begin
      feedback_index <= bank_s1[!read_bank][0];
    end else begin
      feedback_index <= survivor1[next_source];
    end
  end

  // Sample less the feedback part of the issuing branch, F(p) = T[1][p] + H(s1(p))
  logic [2:0]         issue_source;
  logic [19:0]        t1_entry;
  logic [23:0]        issue_feedback;
  logic signed [10:0] t1_i;
  logic signed [10:0] t1_q;
  logic signed [11:0] feedback_i;
  logic signed [11:0] feedback_q;

  assign issue_source = issue_slot[2:0];
  assign t1_entry = t1[issue_source[1:0]];
  assign issue_feedback = h_prev[feedback_index];
  assign t1_i = term(t1_entry[9:0], issue_source[2]);
  assign t1_q = term(t1_entry[19:10], issue_source[2]);
  assign feedback_i = issue_feedback[11:0];
  assign feedback_q = issue_feedback[23:12];

  always_ff @(posedge clk) begin
    if (mod_8psk) begin
      rho_i <= 13'(sample_i) - 13'(t1_i) - 13'(feedback_i);
      rho_q <= 13'(sample_q) - 13'(t1_q) - 13'(feedback_q);
    end else begin
      rho_i <= 13'(sample_i);
      rho_q <= 13'(sample_q);
    end
  end

  // Cross-lane merge
  logic       dest_done;
  logic [3:0] dest_group;

  assign dest_done = result_valid && (mod_8psk ? result_slot[2:0] == 3'd7 : result_slot[0]);
  assign dest_group = mod_8psk ? {2'd0, result_slot[4:3]} : result_slot[4:1];

  logic                         merge_valid;
  logic [3:0]                   merge_group;
  logic [N_LANES-1:0][19:0]     merge_metric;
  logic [N_LANES-1:0][2:0]      merge_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= dest_done;
    end
  end

  logic clk_merge;

  clk_gate u_gate_merge (
    .clk     (clk_free),
    .en      (clock_on && dest_done),
    .test_en (test_en),
    .gclk    (clk_merge)
  );

  always_ff @(posedge clk_merge) begin
    merge_group <= dest_group;
    merge_metric <= lane_best;
    merge_source <= lane_source;
  end

  // Path metric write, entry d belongs to lane d mod N_LANES, one gate a destination group
  logic [15:0][19:0] pm_next;

  for (genvar g = 0; g < 16 / N_LANES; g++) begin : g_pm_next
    logic                     clk_group;
    logic [N_LANES-1:0][19:0] value;

    clk_gate u_gate_group (
      .clk     (clk_free),
      .en      (clock_on && merge_valid && int'(merge_group) == g),
      .test_en (test_en),
      .gclk    (clk_group)
    );

    always_ff @(posedge clk_group) begin
      value <= merge_metric;
    end

    assign pm_next[g * N_LANES +: N_LANES] = value;
  end

  // Path metric copy
  logic clk_pm;

  clk_gate u_gate_pm (
    .clk     (clk_free),
    .en      (clock_on && (init || swap)),
    .test_en (test_en),
    .gclk    (clk_pm)
  );

  always_ff @(posedge clk_pm) begin
    if (init) begin
      for (int s = 0; s < 16; s++) begin
        pm[s] <= (4'(s) == known_state) ? 20'd0 : 20'h20000;
      end
    end else begin
      pm <= pm_next;
    end
  end

  // Survivor write
  logic [N_LANES-1:0][2:0] chosen_s1;

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      chosen_s1[l] = survivor1[merge_source[l]];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic            clk_bank;
    logic [7:0][2:0] s1;
    logic [7:0][2:0] s2;

    clk_gate u_gate_bank (
      .clk     (clk_free),
      .en      (clock_on && ((init && read_bank == 1'(b)) || (merge_valid && mod_8psk && read_bank != 1'(b)))),
      .test_en (test_en),
      .gclk    (clk_bank)
    );

    always_ff @(posedge clk_bank) begin
      for (int d = 0; d < 8; d++) begin
        if (init && read_bank == 1'(b)) begin
          s1[d] <= known_s1;
          s2[d] <= known_s2;
        end else if (int'(merge_group) == d / N_LANES) begin
          s1[d] <= merge_source[d % N_LANES];
          s2[d] <= chosen_s1[d % N_LANES];
        end
      end
    end

    assign bank_s1[b] = s1;
    assign bank_s2[b] = s2;
  end

  // Soft-bit minima, one lane a cycle
  logic [4:0] last_slot;
  logic       fold_start;

  assign last_slot = mod_8psk ? 5'(PSK_SLOTS - 1) : 5'(GMSK_SLOTS - 1);
  assign fold_start = result_valid && result_slot == last_slot;

  logic             folding;
  logic [LANE_BITS-1:0] fold_lane;
  logic [5:0]       fold_step;
  logic             fold_last;
  logic [5:0][19:0] fold_min;
  logic [5:0]       fold_found;
  logic [5:0][19:0] lane_pick_min;
  logic [5:0]       lane_pick_found;
  logic             fold_end;

  assign lane_pick_min = lane_min[fold_lane];
  assign lane_pick_found = lane_found[fold_lane];
  assign fold_end = folding && fold_lane == LANE_BITS'(N_LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      folding <= 1'b0;
      fold_lane <= '0;
    end else if (fold_start) begin
      folding <= 1'b1;
      fold_lane <= LANE_BITS'(1);
    end else if (folding) begin
      folding <= !fold_end;
      fold_lane <= fold_lane + LANE_BITS'(1);
    end
  end

  logic clk_fold;

  clk_gate u_gate_fold (
    .clk     (clk_free),
    .en      (clock_on && (fold_start || folding)),
    .test_en (test_en),
    .gclk    (clk_fold)
  );

  always_ff @(posedge clk_fold) begin
    if (fold_start) begin
      fold_step <= step;
      fold_last <= last_step;
      fold_min <= lane_min[0];
      fold_found <= lane_found[0];
    end else begin
      for (int m = 0; m < 6; m++) begin
        if (lane_pick_found[m] && (!fold_found[m] || better(lane_pick_min[m], fold_min[m]))) begin
          fold_min[m] <= lane_pick_min[m];
          fold_found[m] <= 1'b1;
        end
      end
    end
  end

  // Soft value output
  logic       emitting;
  logic [1:0] emit_phase;
  logic [1:0] value_count;
  logic       wanted;
  logic [1:0] position;
  logic [6:0] symbol;
  logic [8:0] psk_index;
  logic [6:0] gmsk_index;

  assign value_count = mod_8psk ? 2'd3 : 2'd1;
  assign wanted = mod_8psk ? fold_step != 6'd0 : fold_step >= 6'd4;
  assign position = (mod_8psk && dir_fwd) ? 2'd2 - emit_phase : emit_phase;
  assign symbol = dir_fwd ? 7'd57 + 7'(fold_step) : 7'd58 - 7'(fold_step);
  assign psk_index = 9'(symbol) * 9'd3 + 9'd2 - 9'(position);
  assign gmsk_index = dir_fwd ? 7'd54 + 7'(fold_step) : 7'd61 - 7'(fold_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_phase <= '0;
      soft_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      soft_valid <= 1'b0;
      done <= 1'b0;
      if (fold_end) begin
        emitting <= 1'b1;
        emit_phase <= '0;
      end else if (emitting) begin
        emit_phase <= emit_phase + 2'd1;
        if (emit_phase < value_count) begin
          soft_valid <= wanted;
        end else begin
          emitting <= 1'b0;
          done <= fold_last;
        end
      end
    end
  end

  logic [19:0] picked_one;
  logic [19:0] picked_zero;

  always_comb begin
    case (position)
      2'd0: begin
        picked_one = fold_min[1];
        picked_zero = fold_min[0];
      end
      2'd1: begin
        picked_one = fold_min[3];
        picked_zero = fold_min[2];
      end
      default: begin
        picked_one = fold_min[5];
        picked_zero = fold_min[4];
      end
    endcase
  end

  logic clk_emit;

  clk_gate u_gate_emit (
    .clk     (clk_free),
    .en      (clock_on && emitting),
    .test_en (test_en),
    .gclk    (clk_emit)
  );

  always_ff @(posedge clk_emit) begin
    soft_index <= mod_8psk ? psk_index : {2'd0, gmsk_index};
    soft_diff <= picked_one - picked_zero;
  end

endmodule
