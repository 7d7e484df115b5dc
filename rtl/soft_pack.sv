// Soft-bit packer: rounds raw soft values to five bits and writes them six to a word.
// A word is written when the next soft value falls into another word, and the last
// partial word of a half is flushed at half_end. In GMSK the two halves share word 9,
// so each writes it with a mask over its own bits. finish zero-fills the unused GMSK
// words 20 to 57 and then reports done.

module soft_pack (
  input  logic               clk,
  input  logic               test_en,
  input  logic               rst_n,
  input  logic               start,
  input  logic [1:0]         ts,
  input  logic [1:0]         bnum,
  input  logic               mod_8psk,
  input  logic [3:0]         soft_shift,
  input  logic               soft_valid,
  input  logic [8:0]         soft_index,
  input  logic signed [19:0] soft_diff,
  input  logic               half_end,
  input  logic               finish,
  output logic               done,
  output logic               wr_en,
  output logic [1:0]         wr_ts,
  output logic [7:0]         wr_addr,
  output logic [31:0]        wr_data,
  output logic [31:0]        wr_mask
);

  localparam logic [5:0]  SharedWord = 6'd9;
  localparam logic [5:0]  FirstZeroWord = 6'd20;
  localparam logic [5:0]  LastWord = 6'd57;
  localparam logic [31:0] BackwardSharedMask = 32'hC00F_FFFF;
  localparam logic [31:0] ForwardSharedMask = 32'h3FF0_0000;

  // Input register
  logic               in_valid;
  logic [8:0]         in_index;
  logic signed [19:0] in_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= soft_valid;
    end
  end

  logic clk_input;

  clk_gate u_gate_input (
    .clk     (clk),
    .en      (soft_valid),
    .test_en (test_en),
    .gclk    (clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_index <= soft_index;
    in_diff <= soft_diff;
  end

  // Rounding half up as ((v >>> (s - 1)) + 1) >>> 1 avoids a full-width adder. The
  // pre-shifted value is clamped to seven bits first, which keeps every five-bit
  // saturation result.
  logic               round_up;
  logic [3:0]         pre_shift;
  logic signed [19:0] pre_shifted;
  logic [6:0]         pre_clamped;

  always_ff @(posedge clk) begin
    round_up <= (soft_shift != 4'd0);
    pre_shift <= (soft_shift == 4'd0) ? 4'd0 : soft_shift - 4'd1;
  end

  assign pre_shifted = in_diff >>> pre_shift;

  always_comb begin
    if (pre_shifted > 20'sd63) begin
      pre_clamped = 7'h3F;
    end else if (pre_shifted < -20'sd64) begin
      pre_clamped = 7'h40;
    end else begin
      pre_clamped = pre_shifted[6:0];
    end
  end

  // Word and slot of soft bit k, as k / 6 and k mod 6. With k = 64a + b, the quotient
  // and remainder of 64a come from a table and those of b from (b * 43) >> 8, exact for
  // b below 64.
  logic [2:0]  index_upper;
  logic [5:0]  index_lower;
  logic [5:0]  upper_word;
  logic [2:0]  upper_slot;
  logic [11:0] lower_scaled;
  logic [3:0]  lower_word;
  logic [2:0]  lower_slot;
  logic [3:0]  slot_sum;
  logic [5:0]  word;
  logic [2:0]  slot;

  assign index_upper = in_index[8:6];
  assign index_lower = in_index[5:0];

  always_comb begin
    case (index_upper)
      3'd1:    {upper_word, upper_slot} = {6'd10, 3'd4};
      3'd2:    {upper_word, upper_slot} = {6'd21, 3'd2};
      3'd3:    {upper_word, upper_slot} = {6'd32, 3'd0};
      3'd4:    {upper_word, upper_slot} = {6'd42, 3'd4};
      3'd5:    {upper_word, upper_slot} = {6'd53, 3'd2};
      default: {upper_word, upper_slot} = {6'd0, 3'd0};
    endcase
  end

  assign lower_scaled = 12'(index_lower) * 12'd43;
  assign lower_word = lower_scaled[11:8];
  assign lower_slot = 3'(index_lower - 6'(lower_word) * 6'd6);
  assign slot_sum = 4'(upper_slot) + 4'(lower_slot);
  assign word = upper_word + 6'(lower_word) + ((slot_sum >= 4'd6) ? 6'd1 : 6'd0);
  assign slot = (slot_sum >= 4'd6) ? 3'(slot_sum - 4'd6) : slot_sum[2:0];

  logic       scaled_valid;
  logic [6:0] scaled_value;
  logic [5:0] scaled_word;
  logic [2:0] scaled_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= in_valid;
    end
  end

  logic clk_scaled;

  clk_gate u_gate_scaled (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (clk_scaled)
  );

  always_ff @(posedge clk_scaled) begin
    scaled_value <= pre_clamped;
    scaled_word <= word;
    scaled_slot <= slot;
  end

  // Final rounding step and saturation
  logic signed [7:0] rounded;
  logic [4:0]        rounded_soft;

  assign rounded = round_up ? ((8'(signed'(scaled_value)) + 8'sd1) >>> 1) : 8'(signed'(scaled_value));

  always_comb begin
    if (rounded > 8'sd15) begin
      rounded_soft = 5'b01111;
    end else if (rounded < -8'sd16) begin
      rounded_soft = 5'b10000;
    end else begin
      rounded_soft = rounded[4:0];
    end
  end

  logic       packed_valid;
  logic [4:0] packed_soft;
  logic [5:0] packed_word;
  logic [2:0] packed_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= scaled_valid;
    end
  end

  logic clk_packed;

  clk_gate u_gate_packed (
    .clk     (clk),
    .en      (scaled_valid),
    .test_en (test_en),
    .gclk    (clk_packed)
  );

  always_ff @(posedge clk_packed) begin
    packed_soft <= rounded_soft;
    packed_word <= scaled_word;
    packed_slot <= scaled_slot;
  end

  // half_end runs one stage behind the last soft value so that it flushes after it
  logic [3:0] half_end_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_end_delay <= '0;
    end else begin
      half_end_delay <= {half_end_delay[2:0], half_end};
    end
  end

  // Word being collected
  logic        held_valid;
  logic [5:0]  held_word;
  logic [29:0] held_data;
  logic        second_half;
  logic [29:0] slot_bits;
  logic [29:0] slot_clear;
  logic        word_change;
  logic        flush;

  assign slot_bits = 30'(packed_soft) << (5 * packed_slot);
  assign slot_clear = ~(30'h1F << (5 * packed_slot));
  assign word_change = packed_valid && held_valid && (packed_word != held_word);
  assign flush = word_change || (half_end_delay[3] && held_valid);

  // Zero fill after the forward half
  logic       finish_pending;
  logic       filling;
  logic [5:0] fill_word;
  logic       pipe_idle;

  assign pipe_idle = !in_valid && !scaled_valid && !packed_valid && !held_valid && (half_end_delay == 4'd0);

  // done is part of the enable, so that its pulse clears a cycle later. The gate is also open
  // in reset, because a simulation that starts with rst_n low applies it only at a clock edge.
  logic word_on;
  logic clk_word;

  assign word_on = packed_valid || half_end_delay[3] || start || finish || finish_pending || filling
                   || done;

  clk_gate u_gate_word (
    .clk     (clk),
    .en      (word_on || !rst_n),
    .test_en (test_en),
    .gclk    (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
      held_data <= '0;
      second_half <= 1'b0;
      finish_pending <= 1'b0;
      filling <= 1'b0;
      fill_word <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (packed_valid) begin
        held_valid <= 1'b1;
        held_word <= packed_word;
        if (word_change || !held_valid) begin
          held_data <= slot_bits;
        end else begin
          held_data <= (held_data & slot_clear) | slot_bits;
        end
      end else if (half_end_delay[3]) begin
        held_valid <= 1'b0;
      end

      if (half_end_delay[3]) begin
        second_half <= 1'b1;
      end

      if (finish) begin
        finish_pending <= 1'b1;
      end

      if (finish_pending && pipe_idle && !filling) begin
        finish_pending <= 1'b0;
        if (mod_8psk) begin
          done <= 1'b1;
        end else begin
          filling <= 1'b1;
          fill_word <= FirstZeroWord;
        end
      end

      if (filling) begin
        fill_word <= fill_word + 6'd1;
        if (fill_word == LastWord) begin
          filling <= 1'b0;
          done <= 1'b1;
        end
      end

      if (start) begin
        held_valid <= 1'b0;
        second_half <= 1'b0;
        finish_pending <= 1'b0;
        filling <= 1'b0;
      end
    end
  end

  // Write port
  logic [7:0]  burst_base;
  logic [5:0]  write_word;
  logic [31:0] flush_mask;

  always_comb begin
    case (bnum)
      2'd0:    burst_base = 8'd0;
      2'd1:    burst_base = 8'd58;
      2'd2:    burst_base = 8'd116;
      default: burst_base = 8'd174;
    endcase
  end

  assign write_word = filling ? fill_word : held_word;

  always_comb begin
    if (!mod_8psk && (held_word == SharedWord)) begin
      flush_mask = second_half ? ForwardSharedMask : BackwardSharedMask;
    end else begin
      flush_mask = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= flush || filling;
    end
  end

  logic clk_write;

  clk_gate u_gate_write (
    .clk     (clk),
    .en      (flush || filling),
    .test_en (test_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write) begin
    wr_ts <= ts;
    wr_addr <= burst_base + 8'(write_word);
    wr_data <= filling ? 32'd0 : {2'b00, held_data};
    wr_mask <= filling ? 32'hFFFF_FFFF : flush_mask;
  end

endmodule
