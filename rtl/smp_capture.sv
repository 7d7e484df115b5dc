// Sample capture: registers the sample port and writes each burst into a free burst buffer.
// Every buffer is empty, filling, full and waiting, or being equalized. Full buffers are
// offered to the controller oldest first. A start during an unfinished burst restarts
// that buffer, and a start that finds no empty buffer drops its burst.

module smp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [1:0]  smp_ts,
  input  logic [1:0]  smp_bnum,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic [1:0]  wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        burst_valid,
  output logic        burst_buf,
  output logic [1:0]  burst_ts,
  output logic [1:0]  burst_bnum,
  input  logic        take,
  input  logic        reject,
  input  logic        release_buf,
  input  logic        release_id,
  output logic [3:0]  buf_state,
  output logic        drop
);

  localparam logic [1:0] Empty = 2'd0;
  localparam logic [1:0] Filling = 2'd1;
  localparam logic [1:0] Full = 2'd2;
  localparam logic [1:0] Equalizing = 2'd3;
  localparam logic [7:0] LastSample = 8'd155;

  // Port register
  logic        in_valid;
  logic        in_start;
  logic [1:0]  in_ts;
  logic [1:0]  in_bnum;
  logic [11:0] in_i;
  logic [11:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_start <= smp_start;
    end
  end

  always_ff @(posedge clk) begin
    in_ts <= smp_ts;
    in_bnum <= smp_bnum;
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // Buffer choice for a start
  logic [1:0] state [2];
  logic [1:0] held_ts [2];
  logic [1:0] held_bnum [2];
  logic       oldest;
  logic       fill_active;
  logic       fill_buf;
  logic [7:0] count;
  logic       accept_start;
  logic       any_empty;
  logic       empty_buf;
  logic       start_buf;
  logic       write_sample;
  logic       write_buf;

  assign accept_start = in_valid && in_start && enable;
  assign any_empty = (state[0] == Empty) || (state[1] == Empty);
  assign empty_buf = (state[0] == Empty) ? 1'b0 : 1'b1;
  assign start_buf = fill_active ? fill_buf : empty_buf;
  assign write_sample = accept_start ? (fill_active || any_empty) : (in_valid && !in_start && fill_active);
  assign write_buf = accept_start ? start_buf : fill_buf;

  // Queue head
  assign burst_buf = (state[oldest] == Full) ? oldest : !oldest;
  assign burst_valid = (state[0] == Full) || (state[1] == Full);
  assign burst_ts = held_ts[burst_buf];
  assign burst_bnum = held_bnum[burst_buf];

  logic complete;

  assign complete = write_sample && !accept_start && (count == LastSample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= Empty;
      state[1] <= Empty;
      oldest <= 1'b0;
      fill_active <= 1'b0;
      fill_buf <= 1'b0;
      drop <= 1'b0;
    end else begin
      drop <= accept_start && (fill_active || !any_empty);

      if (take) begin
        state[burst_buf] <= Equalizing;
      end
      if (reject) begin
        state[burst_buf] <= Empty;
      end
      if (release_buf) begin
        state[release_id] <= Empty;
      end

      if (accept_start) begin
        fill_active <= fill_active || any_empty;
        if (fill_active || any_empty) begin
          fill_buf <= start_buf;
          state[start_buf] <= Filling;
        end
      end

      if (complete) begin
        fill_active <= 1'b0;
        state[fill_buf] <= Full;
        if (state[!fill_buf] != Full) begin
          oldest <= fill_buf;
        end
      end
    end
  end

  // Burst buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en[0] <= write_sample && (write_buf == 1'b0);
      wr_en[1] <= write_sample && (write_buf == 1'b1);
    end
  end

  // Sample count, address and data, and the burst's timeslot and number. The gate is
  // also open in reset, because a simulation that starts with rst_n low applies the
  // reset only at a clock edge.
  logic clk_write;

  clk_gate u_gate_write (
    .clk     (clk),
    .en      (write_sample || !rst_n),
    .test_en (test_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      held_ts[0] <= '0;
      held_ts[1] <= '0;
      held_bnum[0] <= '0;
      held_bnum[1] <= '0;
      count <= '0;
    end else begin
      count <= accept_start ? 8'd1 : count + 8'd1;
      if (accept_start) begin
        held_ts[start_buf] <= in_ts;
        held_bnum[start_buf] <= in_bnum;
      end
    end
  end

  always_ff @(posedge clk_write) begin
    wr_addr <= accept_start ? 8'd0 : count;
    wr_data <= {4'b0000, in_q, 4'b0000, in_i};
  end

  assign buf_state = {state[1], state[0]};

endmodule
