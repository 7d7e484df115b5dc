// USF correlator: reads a block's USF soft bits back and picks the best codeword
//
// One USF bit is issued per cycle. Its table entry gives the burst and soft-bit index, the word
// 58 * burst + index / 6 is read through port A, and two cycles later the soft bit is cut out
// of the word and added to or subtracted from each of the eight codeword scores. Bits of a
// burst whose modulation differs from the family add zero. When the last bit is in, the scores
// are ranked one per cycle for the best codeword and the second-best score.
//
// With KHOPER_SB512 the soft bits sit in 512-word macros whose read data needs two cycles.
// A bit is then issued every other cycle, each read is a one-cycle enable with the address
// held for two, and the soft bit is cut out one cycle later.

module usf_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic [1:0]  ts,
  input  logic        family,
  input  logic [3:0]  mods,
  input  logic [5:0]  usf_len,
  output logic [5:0]  tbl_index,
  input  logic [10:0] tbl_pos,
  input  logic [7:0]  tbl_cw_bits,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        done,
  output logic [2:0]  usf,
  output logic [11:0] margin
);

  localparam int MaxBits = 36;
`ifdef KHOPER_SB512
  localparam int Pipe = 6;
`else
  localparam int Pipe = 5;
`endif

  typedef enum logic [1:0] {
    Idle,
    Issue,
    Drain,
    Rank
  } state_t;

  state_t      state;
  logic [5:0]  bit_count;
  logic [2:0]  rank_index;
  logic        family_q;
  logic [3:0]  mods_q;

  // Pipeline valid bits: table entry, read issue, read in flight (2), soft bit
`ifdef KHOPER_SB512
  // One more cycle in flight, and a wait cycle after each issue
  logic issue_wait;
`endif
  logic [Pipe-1:0] valid;

  // Sequencer, pipeline and ranking run on a gate that is open from start until the
  // state is back in Idle. The pipeline registers then stop with stale contents, which
  // nothing reads while their valid bits are clear. The gate is also open in reset,
  // because a simulation that starts with rst_n low applies the reset only at a clock edge.
  logic clk_run;

  clk_gate u_gate_run (
    .clk     (clk),
    .en      (start || state != Idle || !rst_n),
    .test_en (test_en),
    .gclk    (clk_run)
  );

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      state      <= Idle;
      tbl_index  <= '0;
      bit_count  <= '0;
      rank_index <= '0;
      family_q   <= 1'b0;
      mods_q     <= '0;
      valid      <= '0;
`ifdef KHOPER_SB512
      issue_wait <= 1'b0;
`endif
    end else begin
`ifdef KHOPER_SB512
      valid <= {valid[Pipe-2:0], state == Issue && !issue_wait};
`else
      valid <= {valid[Pipe-2:0], state == Issue};
`endif

      case (state)
        Idle: begin
          if (start) begin
            family_q  <= family;
            mods_q    <= mods;
            tbl_index <= '0;
            bit_count <= (usf_len > 6'(MaxBits)) ? 6'(MaxBits) : usf_len;
            state     <= (usf_len == 0) ? Drain : Issue;
          end
        end
`ifdef KHOPER_SB512
        Issue: begin
          if (issue_wait) begin
            tbl_index  <= tbl_index + 6'd1;
            issue_wait <= 1'b0;
          end else if (tbl_index == bit_count - 6'd1) begin
            state <= Drain;
          end else begin
            issue_wait <= 1'b1;
          end
        end
`else
        Issue: begin
          tbl_index <= tbl_index + 6'd1;
          if (tbl_index == bit_count - 6'd1)
            state <= Drain;
        end
`endif
        Drain: begin
          rank_index <= 3'd1;
          if (valid == '0)
            state <= Rank;
        end
        Rank: begin
          rank_index <= rank_index + 3'd1;
          if (rank_index == 3'd7)
            state <= Idle;
        end
        default: state <= Idle;
      endcase
    end
  end

  // Stage 1: table entry
  logic [8:0] soft_index;
  logic [1:0] burst;
  logic [7:0] cw_bits1;

  always_ff @(posedge clk_run) begin
    soft_index <= tbl_pos[8:0];
    burst      <= tbl_pos[10:9];
    cw_bits1   <= tbl_cw_bits;
  end

  // Stage 2: word address and slot. floor(x / 6) is (171 x) >> 10, exact for x below 512.
  logic [6:0]  word_in_burst;
  logic [7:0]  burst_base;
  logic [2:0]  slot2;
  logic        match2;
  logic [7:0]  cw_bits2;

  assign word_in_burst = 7'((17'(soft_index) * 17'd171) >> 10);

  always_comb begin
    case (burst)
      2'd0:    burst_base = 8'd0;
      2'd1:    burst_base = 8'd58;
      2'd2:    burst_base = 8'd116;
      default: burst_base = 8'd174;
    endcase
  end

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n)
      rd_en <= 1'b0;
    else
      rd_en <= valid[0] && (mods_q[burst] == family_q);
  end

`ifdef KHOPER_SB512
  // The address stays on the macro for both cycles of a read
  always_ff @(posedge clk_run) begin
    if (valid[0]) begin
      rd_addr  <= burst_base + 8'(word_in_burst);
      slot2    <= 3'(soft_index - 9'(word_in_burst) * 9'd6);
      match2   <= mods_q[burst] == family_q;
      cw_bits2 <= cw_bits1;
    end
  end

  // The capture behind the macro is a two-cycle path, so a read enable must never follow
  // another. The soft-bit pair relies on this.
  read_spacing: assert property (@(posedge clk) disable iff (!rst_n) rd_en |=> !rd_en)
    else $error("usf_corr: read enables in consecutive cycles");
`else
  always_ff @(posedge clk_run) begin
    rd_addr  <= burst_base + 8'(word_in_burst);
    slot2    <= 3'(soft_index - 9'(word_in_burst) * 9'd6);
    match2   <= mods_q[burst] == family_q;
    cw_bits2 <= cw_bits1;
  end
`endif

  // Stages 3 and 4: wait for the read data
  logic [2:0] slot3, slot4;
  logic       match3, match4;
  logic [7:0] cw_bits3, cw_bits4;

  always_ff @(posedge clk_run) begin
    slot3    <= slot2;
    match3   <= match2;
    cw_bits3 <= cw_bits2;
    slot4    <= slot3;
    match4   <= match3;
    cw_bits4 <= cw_bits3;
  end

`ifdef KHOPER_SB512
  // Stage 5: one more wait for the slower macro
  logic [2:0] slot5;
  logic       match5;
  logic [7:0] cw_bits5;

  always_ff @(posedge clk_run) begin
    slot5    <= slot4;
    match5   <= match4;
    cw_bits5 <= cw_bits4;
  end

  // Stage 6: soft bit, zero for a burst of the other modulation
  logic signed [4:0] soft_word_bit;
  logic signed [4:0] soft6;
  logic [7:0]        cw_bits6;

  always_comb begin
    case (slot5)
      3'd0:    soft_word_bit = rd_data[4:0];
      3'd1:    soft_word_bit = rd_data[9:5];
      3'd2:    soft_word_bit = rd_data[14:10];
      3'd3:    soft_word_bit = rd_data[19:15];
      3'd4:    soft_word_bit = rd_data[24:20];
      default: soft_word_bit = rd_data[29:25];
    endcase
  end

  always_ff @(posedge clk_run) begin
    soft6    <= match5 ? soft_word_bit : 5'sd0;
    cw_bits6 <= cw_bits5;
  end
`else

  // Stage 5: soft bit, zero for a burst of the other modulation
  logic signed [4:0] soft_word_bit;
  logic signed [4:0] soft5;
  logic [7:0]        cw_bits5;

  always_comb begin
    case (slot4)
      3'd0:    soft_word_bit = rd_data[4:0];
      3'd1:    soft_word_bit = rd_data[9:5];
      3'd2:    soft_word_bit = rd_data[14:10];
      3'd3:    soft_word_bit = rd_data[19:15];
      3'd4:    soft_word_bit = rd_data[24:20];
      default: soft_word_bit = rd_data[29:25];
    endcase
  end

  always_ff @(posedge clk_run) begin
    soft5    <= match4 ? soft_word_bit : 5'sd0;
    cw_bits5 <= cw_bits4;
  end
`endif

  // Scores: 36 bits of magnitude 16 at most stay within 11 bits
  logic signed [10:0] score [8];
  logic               clk_score;

  clk_gate u_gate_score (
    .clk     (clk),
    .en      ((start && state == Idle) || valid[Pipe-1]),
    .test_en (test_en),
    .gclk    (clk_score)
  );

  always_ff @(posedge clk_score) begin
    for (int c = 0; c < 8; c++) begin
      if (start && state == Idle)
        score[c] <= '0;
      else
`ifdef KHOPER_SB512
        score[c] <= cw_bits6[c] ? score[c] - 11'(soft6) : score[c] + 11'(soft6);
`else
        score[c] <= cw_bits5[c] ? score[c] - 11'(soft5) : score[c] + 11'(soft5);
`endif
    end
  end

  // Ranking, one codeword a cycle: a tie keeps the lower index as best and gives margin 0
  logic signed [10:0] best;
  logic signed [10:0] second;
  logic signed [10:0] candidate;
  logic [11:0]        margin_next;

  assign candidate = score[rank_index];
  assign margin_next = 12'(best) - 12'(second);

  always_ff @(posedge clk_run) begin
    if (state == Drain) begin
      best   <= score[0];
      second <= 11'sh400;
    end else if (state == Rank) begin
      if (candidate > best) begin
        best   <= candidate;
        second <= best;
      end else if (candidate > second) begin
        second <= candidate;
      end
    end
  end

  logic [2:0] best_index;

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n)
      best_index <= '0;
    else if (state == Drain)
      best_index <= '0;
    else if (state == Rank && candidate > best)
      best_index <= rank_index;
  end

  // Results and done follow the last comparison
  logic rank_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rank_last <= 1'b0;
    else
      rank_last <= state == Rank && rank_index == 3'd7;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= rank_last;
    end
  end

  logic clk_result;

  clk_gate u_gate_result (
    .clk     (clk),
    .en      (rank_last || !rst_n),
    .test_en (test_en),
    .gclk    (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      usf    <= '0;
      margin <= '0;
    end else begin
      usf    <= best_index;
      margin <= margin_next;
    end
  end

endmodule
