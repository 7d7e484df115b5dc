// Decision-feedback terms of the 8PSK trellis. During each step we form
// H(q) = T[2][q] + T[3][s1(q)] + T[4][s2(q)] for the eight states from the survivors of
// the read bank, one state a cycle with T[3] and T[4] read through two tap file ports,
// and hand H over to the next step at the step boundary. T[2], the training-history term
// every state starts with, and T[1] are read into registers at half start, in that order.

module dfe_term (
  input  logic                clk_free,
  input  logic                clock_on,
  input  logic                test_en,
  input  logic                rst_n,
  input  logic                init,
  input  logic [2:0]          history_negate,
  input  logic                step_start,
  input  logic                load_history,
  input  logic                swap,
  input  logic [7:0][2:0]     survivor1,
  input  logic [7:0][2:0]     survivor2,
  output logic [4:0]          addr_a,
  output logic [4:0]          addr_b,
  output logic                busy_b,
  input  logic [19:0]         data_a,
  input  logic [19:0]         data_b,
  output logic [3:0][19:0]    t1,
  output logic [7:0][23:0]    h_prev
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_T1_LOW,
    OP_T1_HIGH,
    OP_T2_LOW,
    OP_T2_HIGH,
    OP_STATE
  } op_t;

  // Read schedule
  logic       init_run;
  logic [2:0] init_count;
  logic       step_run;
  logic [2:0] step_count;
  logic       issue_init;
  logic       issue_step;

  assign issue_init = init || init_run;
  assign issue_step = step_start || step_run;

  // Read gate, open while a read is issued or any stage below holds one, so that each
  // stage also clears behind its last read. It is open in reset too, because a simulation
  // that starts with rst_n low applies the reset only at a clock edge.
  op_t  read_op;
  op_t  port_op;
  op_t  data_op;
  logic clk_read;

  clk_gate u_gate_read (
    .clk     (clk_free),
    .en      ((clock_on && (issue_init || issue_step || busy_b || port_op != OP_NONE || data_op != OP_NONE))
              || !rst_n),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      init_run <= 1'b0;
      init_count <= '0;
      step_run <= 1'b0;
      step_count <= '0;
    end else begin
      if (init) begin
        init_run <= 1'b1;
        init_count <= 3'd1;
      end else if (init_run) begin
        init_run <= init_count != 3'd4;
        init_count <= init_count + 3'd1;
      end
      if (step_start) begin
        step_run <= 1'b1;
        step_count <= 3'd1;
      end else if (step_run) begin
        step_run <= step_count != 3'd7;
        step_count <= step_count + 3'd1;
      end
    end
  end

  logic [2:0] init_slot;
  logic [2:0] state;

  assign init_slot = init ? 3'd0 : init_count;
  assign state = step_start ? 3'd0 : step_count;

  logic [4:0] next_addr_a;
  logic [4:0] next_addr_b;
  logic       next_negate_a;
  logic       next_negate_b;
  op_t        next_op;
  logic [2:0] next_term;
  logic [2:0] next_target;

  always_comb begin
    next_addr_a = '0;
    next_addr_b = '0;
    next_negate_a = 1'b0;
    next_negate_b = 1'b0;
    next_op = OP_NONE;
    next_term = '0;
    next_target = '0;
    if (issue_step) begin
      next_addr_a = {3'd3, survivor1[state][1:0]};
      next_negate_a = survivor1[state][2];
      next_addr_b = {3'd4, survivor2[state][1:0]};
      next_negate_b = survivor2[state][2];
      next_op = OP_STATE;
      next_term = state;
      next_target = state;
    end else if (issue_init) begin
      // A slot lands in its registers four cycles after issue. The history term needs
      // T[2][0] in its add and must be in h[0] for load_history in prologue cycle 7, and
      // the merge reads T[1] from cycle 8, so T[2] goes first and T[1] last.
      case (init_slot)
        3'd0: begin
          next_addr_a = 5'd8;
          next_addr_b = 5'd9;
          next_op = OP_T2_LOW;
        end
        3'd1: begin
          next_addr_a = 5'd10;
          next_addr_b = 5'd11;
          next_op = OP_T2_HIGH;
        end
        3'd2: begin
          next_addr_a = 5'd12;
          next_negate_a = history_negate[1];
          next_addr_b = 5'd16;
          next_negate_b = history_negate[2];
          next_op = OP_STATE;
          next_term = {history_negate[0], 2'd0};
        end
        3'd3: begin
          next_addr_a = 5'd4;
          next_addr_b = 5'd5;
          next_op = OP_T1_LOW;
        end
        default: begin
          next_addr_a = 5'd6;
          next_addr_b = 5'd7;
          next_op = OP_T1_HIGH;
        end
      endcase
    end
  end

  // Address stage
  logic [2:0] read_term;
  logic [2:0] read_target;
  logic       read_negate_a;
  logic       read_negate_b;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      busy_b <= 1'b0;
      read_op <= OP_NONE;
    end else begin
      busy_b <= issue_step || issue_init;
      read_op <= next_op;
    end
  end

  always_ff @(posedge clk_read) begin
    addr_a <= next_addr_a;
    addr_b <= next_addr_b;
    read_term <= next_term;
    read_target <= next_target;
    read_negate_a <= next_negate_a;
    read_negate_b <= next_negate_b;
  end

  // Port stage
  logic [2:0] port_term;
  logic [2:0] port_target;
  logic       port_negate_a;
  logic       port_negate_b;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      port_op <= OP_NONE;
    end else begin
      port_op <= read_op;
    end
  end

  always_ff @(posedge clk_read) begin
    port_term <= read_term;
    port_target <= read_target;
    port_negate_a <= read_negate_a;
    port_negate_b <= read_negate_b;
  end

  // Data stage
  // The read data is registered here with no logic in front. Each read port then
  // reaches this unit through one short net, and the adds and loads can spread out
  // behind these flops without lengthening the read port's wire.
  logic [2:0]  data_term;
  logic [2:0]  data_target;
  logic        data_negate_a;
  logic        data_negate_b;
  logic [19:0] entry_a;
  logic [19:0] entry_b;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      data_op <= OP_NONE;
    end else begin
      data_op <= port_op;
    end
  end

  always_ff @(posedge clk_read) begin
    data_term <= port_term;
    data_target <= port_target;
    data_negate_a <= port_negate_a;
    data_negate_b <= port_negate_b;
    entry_a <= data_a;
    entry_b <= data_b;
  end

  // Entry m + 4 is the exact negation of entry m
  function automatic logic signed [11:0] term(input logic [9:0] part, input logic negate);
    logic signed [11:0] value;
    value = 12'(signed'(part));
    term = negate ? -value : value;
  endfunction

  logic [3:0][19:0] t2;
  logic [19:0]      t2_entry;
  logic [11:0]      sum_i;
  logic [11:0]      sum_q;

  assign t2_entry = t2[data_term[1:0]];
  assign sum_i = term(t2_entry[9:0], data_term[2]) + term(entry_a[9:0], data_negate_a) + term(entry_b[9:0], data_negate_b);
  assign sum_q = term(t2_entry[19:10], data_term[2]) + term(entry_a[19:10], data_negate_a) + term(entry_b[19:10], data_negate_b);

  // Tap terms, one gate for each pair of entries
  logic [1:0][19:0] t1_low;
  logic [1:0][19:0] t1_high;
  logic [1:0][19:0] t2_low;
  logic [1:0][19:0] t2_high;
  logic             clk_t1_low;
  logic             clk_t1_high;
  logic             clk_t2_low;
  logic             clk_t2_high;

  clk_gate u_gate_t1_low (
    .clk     (clk_free),
    .en      (clock_on && data_op == OP_T1_LOW),
    .test_en (test_en),
    .gclk    (clk_t1_low)
  );

  clk_gate u_gate_t1_high (
    .clk     (clk_free),
    .en      (clock_on && data_op == OP_T1_HIGH),
    .test_en (test_en),
    .gclk    (clk_t1_high)
  );

  clk_gate u_gate_t2_low (
    .clk     (clk_free),
    .en      (clock_on && data_op == OP_T2_LOW),
    .test_en (test_en),
    .gclk    (clk_t2_low)
  );

  clk_gate u_gate_t2_high (
    .clk     (clk_free),
    .en      (clock_on && data_op == OP_T2_HIGH),
    .test_en (test_en),
    .gclk    (clk_t2_high)
  );

  always_ff @(posedge clk_t1_low) begin
    t1_low <= {entry_b, entry_a};
  end

  always_ff @(posedge clk_t1_high) begin
    t1_high <= {entry_b, entry_a};
  end

  always_ff @(posedge clk_t2_low) begin
    t2_low <= {entry_b, entry_a};
  end

  always_ff @(posedge clk_t2_high) begin
    t2_high <= {entry_b, entry_a};
  end

  assign t1 = {t1_high, t1_low};
  assign t2 = {t2_high, t2_low};

  // Terms of the step, one gate a state
  logic [7:0][23:0] h;

  for (genvar q = 0; q < 8; q++) begin : g_h
    logic        clk_state;
    logic [23:0] value;

    clk_gate u_gate_state (
      .clk     (clk_free),
      .en      (clock_on && data_op == OP_STATE && data_target == 3'(q)),
      .test_en (test_en),
      .gclk    (clk_state)
    );

    always_ff @(posedge clk_state) begin
      value <= {sum_q, sum_i};
    end

    assign h[q] = value;
  end

  // Terms of the previous step
  logic clk_h_prev;

  clk_gate u_gate_h_prev (
    .clk     (clk_free),
    .en      (clock_on && (load_history || swap)),
    .test_en (test_en),
    .gclk    (clk_h_prev)
  );

  always_ff @(posedge clk_h_prev) begin
    if (load_history) begin
      for (int q = 0; q < 8; q++) begin
        h_prev[q] <= h[0];
      end
    end else begin
      h_prev <= h;
    end
  end

endmodule
