// Register bank on the core clock. A request from the register bridge is registered, and
// the access is done and answered in the next cycle. A tap file read first turns the
// trellis clock on and then waits for the trellis to return the entry. The correlator
// reads the USF codeword and position tables through a port of its own. Every configuration
// word and table entry but INT_MASK sits behind a clock gate that its own write opens.

module eq_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Bridge bus
  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [7:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_rdata,

  // Tap file read-back
  output logic         rb_pending,
  output logic         rb_req,
  output logic [4:0]   rb_addr,
  input  logic         rb_done,
  input  logic [19:0]  rb_data,

  // Events and status
  input  logic [4:0]   events,
  output logic         irq,
  input  logic         st_busy,
  input  logic [3:0]   buf_state,
  input  logic [3:0]   owner,
  input  logic [3:0]   collect,
  input  logic [7:0]   expect_bnum,

  // Last classified burst
  input  logic         classified,
  input  logic [1:0]   class_ts,
  input  logic [1:0]   class_bnum,
  input  logic         class_mod_8psk,
  input  logic [2:0]   class_offset,
  input  logic [27:0]  resid_gmsk,
  input  logic [27:0]  resid_8psk,

  // USF results
  input  logic         result_we,
  input  logic         result_clear,
  input  logic [1:0]   result_ts,
  input  logic [20:0]  result_value,

  // Correlator tables
  input  logic         family,
  input  logic [5:0]   tbl_index,
  output logic [10:0]  tbl_pos,
  output logic [7:0]   tbl_cw_bits,

  // Configuration
  output logic         enable,
  output logic [3:0]   bm_shift,
  output logic [3:0]   soft_shift,
  output logic [103:0] tsc,
  output logic [5:0]   usf_len_gmsk,
  output logic [5:0]   usf_len_8psk
);

  localparam logic [31:0] Identifier = 32'h4B45_5130;
  localparam int UsfBits = 36;
  localparam logic [5:0] MaxUsfLen = 6'd36;

  // Request register, so that the decode starts from local flops
  logic        access;
  logic        access_we;
  logic [7:0]  addr;
  logic [31:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= bus_req;
    end
  end

  // Request fields
  logic clk_request;

  clk_gate u_gate_request (
    .clk     (clk),
    .en      (bus_req),
    .test_en (test_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_request) begin
    access_we <= bus_we;
    addr <= bus_addr;
    wdata <= bus_wdata;
  end

  // Address decode
  logic       write;
  logic       taprf_read;
  logic       cw_hit;
  logic       pos_hit;
  logic       cw_family;
  logic [2:0] cw_index;
  logic       cw_upper;
  logic       pos_family;
  logic [5:0] pos_index;

  assign write = access && access_we;
  assign taprf_read = access && !access_we && (addr[7:5] == 3'b001);
  assign cw_hit = (addr[7:5] == 3'b010);
  assign cw_family = addr[4];
  assign cw_index = addr[3:1];
  assign cw_upper = addr[0];
  assign pos_hit = addr[7] && (addr[5:0] < 6'(UsfBits));
  assign pos_family = addr[6];
  assign pos_index = addr[5:0];

  // Configuration registers, each word on a gate opened by its own write. Every gate over
  // flops with a reset is also open while rst_n is low. The reset needs no clock in
  // silicon, but a simulation that starts with rst_n already low sees no falling edge and
  // applies the reset only at a clock edge.
  logic [4:0]  int_status;
  logic [4:0]  int_mask;
  logic [5:0]  usf_len_field [2];
  logic [35:0] codeword [2][8];
  logic [10:0] position [2][UsfBits];
  logic        clk_control;
  logic        clk_usf_len;

  clk_gate u_gate_control (
    .clk     (clk),
    .en      ((write && addr == 8'h01) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bm_shift <= 4'd4;
      soft_shift <= 4'd5;
    end else begin
      enable <= wdata[0];
      bm_shift <= wdata[7:4];
      soft_shift <= wdata[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_mask <= '0;
    end else if (write && addr == 8'h04) begin
      int_mask <= wdata[4:0];
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tsc
    logic        clk_tsc;
    logic [25:0] sequence_bits;

    clk_gate u_gate_tsc (
      .clk     (clk),
      .en      ((write && addr == 8'h08 + 8'(t)) || !rst_n),
      .test_en (test_en),
      .gclk    (clk_tsc)
    );

    always_ff @(posedge clk_tsc or negedge rst_n) begin
      if (!rst_n) begin
        sequence_bits <= '0;
      end else begin
        sequence_bits <= wdata[25:0];
      end
    end

    assign tsc[26 * t +: 26] = sequence_bits;
  end

  clk_gate u_gate_usf_len (
    .clk     (clk),
    .en      ((write && addr == 8'h0C) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_usf_len)
  );

  always_ff @(posedge clk_usf_len or negedge rst_n) begin
    if (!rst_n) begin
      usf_len_field[0] <= 6'd12;
      usf_len_field[1] <= 6'd36;
    end else begin
      usf_len_field[0] <= wdata[5:0];
      usf_len_field[1] <= wdata[13:8];
    end
  end

  // Codeword tables: a gate per lower word, and one per family for the upper nibbles
  for (genvar f = 0; f < 2; f++) begin : g_codeword_family
    logic       clk_upper;
    logic [3:0] upper [8];

    clk_gate u_gate_upper (
      .clk     (clk),
      .en      ((write && cw_hit && cw_upper && cw_family == 1'(f)) || !rst_n),
      .test_en (test_en),
      .gclk    (clk_upper)
    );

    always_ff @(posedge clk_upper or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < 8; c++) begin
          upper[c] <= '0;
        end
      end else begin
        upper[cw_index] <= wdata[3:0];
      end
    end

    for (genvar c = 0; c < 8; c++) begin : g_codeword
      logic        clk_lower;
      logic [31:0] lower;

      clk_gate u_gate_lower (
        .clk     (clk),
        .en      ((write && cw_hit && !cw_upper && cw_family == 1'(f) && cw_index == 3'(c))
                  || !rst_n),
        .test_en (test_en),
        .gclk    (clk_lower)
      );

      always_ff @(posedge clk_lower or negedge rst_n) begin
        if (!rst_n) begin
          lower <= '0;
        end else begin
          lower <= wdata;
        end
      end

      assign codeword[f][c] = {upper[c], lower};
    end
  end

  // Position tables, a gate per entry
  for (genvar f = 0; f < 2; f++) begin : g_position_family
    for (genvar i = 0; i < UsfBits; i++) begin : g_position
      logic        clk_position;
      logic [10:0] entry;

      clk_gate u_gate_position (
        .clk     (clk),
        .en      ((write && addr == {1'b1, 1'(f), 6'(i)}) || !rst_n),
        .test_en (test_en),
        .gclk    (clk_position)
      );

      always_ff @(posedge clk_position or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= wdata[10:0];
        end
      end

      assign position[f][i] = entry;
    end
  end

  assign usf_len_gmsk = (usf_len_field[0] > MaxUsfLen) ? MaxUsfLen : usf_len_field[0];
  assign usf_len_8psk = (usf_len_field[1] > MaxUsfLen) ? MaxUsfLen : usf_len_field[1];

  // Interrupts, a new event wins over a clear
  logic [4:0] int_clear;
  logic [4:0] int_status_next;

  assign int_clear = (write && addr == 8'h03) ? wdata[4:0] : 5'd0;
  assign int_status_next = (int_status & ~int_clear) | events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status <= '0;
      irq <= 1'b0;
    end else begin
      int_status <= int_status_next;
      irq <= |(int_status_next & int_mask);
    end
  end

  // Last classified burst
  logic       last_valid;
  logic [1:0] last_ts;
  logic [1:0] last_bnum;
  logic       last_mod_8psk;
  logic [2:0] last_offset;

  logic       clk_last;

  clk_gate u_gate_last (
    .clk     (clk),
    .en      (classified || !rst_n),
    .test_en (test_en),
    .gclk    (clk_last)
  );

  always_ff @(posedge clk_last or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_ts <= '0;
      last_bnum <= '0;
      last_mod_8psk <= 1'b0;
      last_offset <= '0;
    end else begin
      last_valid <= 1'b1;
      last_ts <= class_ts;
      last_bnum <= class_bnum;
      last_mod_8psk <= class_mod_8psk;
      last_offset <= class_offset;
    end
  end

  // USF results, a gate per timeslot
  logic [20:0] result [4];
  logic [3:0]  result_valid;

  for (genvar t = 0; t < 4; t++) begin : g_result
    logic        clk_result;
    logic [20:0] value;

    clk_gate u_gate_result (
      .clk     (clk),
      .en      ((result_we && result_ts == 2'(t)) || !rst_n),
      .test_en (test_en),
      .gclk    (clk_result)
    );

    always_ff @(posedge clk_result or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= result_value;
      end
    end

    assign result[t] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      if (result_clear) begin
        result_valid[result_ts] <= 1'b0;
      end
      if (result_we) begin
        result_valid[result_ts] <= 1'b1;
      end
    end
  end

  // Read mux
  logic [31:0] read_value;
  logic [35:0] read_codeword;
  logic [10:0] read_position;

  assign read_codeword = codeword[cw_family][cw_index];

  always_comb begin
    read_position = '0;
    for (int i = 0; i < UsfBits; i++) begin
      if (pos_index == 6'(i)) begin
        read_position = position[pos_family][i];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (cw_hit) begin
      read_value = cw_upper ? {28'd0, read_codeword[35:32]} : read_codeword[31:0];
    end else if (pos_hit) begin
      read_value = {21'd0, read_position};
    end else begin
      case (addr)
        8'h00: read_value = Identifier;
        8'h01: read_value = {20'd0, soft_shift, bm_shift, 3'd0, enable};
        8'h02: read_value = {8'd0, expect_bnum, collect, owner, 3'd0, buf_state, st_busy};
        8'h03: read_value = {27'd0, int_status};
        8'h04: read_value = {27'd0, int_mask};
        8'h05: read_value = {23'd0, last_valid, last_offset, last_mod_8psk, last_bnum, last_ts};
        8'h06: read_value = {4'd0, resid_gmsk & {28{last_valid}}};
        8'h07: read_value = {4'd0, resid_8psk & {28{last_valid}}};
        8'h08: read_value = {6'd0, tsc[25:0]};
        8'h09: read_value = {6'd0, tsc[51:26]};
        8'h0A: read_value = {6'd0, tsc[77:52]};
        8'h0B: read_value = {6'd0, tsc[103:78]};
        8'h0C: read_value = {18'd0, usf_len_field[1], 2'd0, usf_len_field[0]};
        8'h10: read_value = {result_valid[0], 10'd0, result[0]};
        8'h11: read_value = {result_valid[1], 10'd0, result[1]};
        8'h12: read_value = {result_valid[2], 10'd0, result[2]};
        8'h13: read_value = {result_valid[3], 10'd0, result[3]};
        default: read_value = '0;
      endcase
    end
  end

  // Tap file read-back: gate on, wait for the clock, request, wait for the entry
  typedef enum logic [1:0] {
    ReadIdle,
    ReadGate,
    ReadWait
  } read_state_t;

  localparam logic [1:0] GateDelay = 2'd3;

  read_state_t read_state;
  logic [1:0]  gate_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= ReadIdle;
      gate_count <= '0;
      rb_req <= 1'b0;
      rb_addr <= '0;
      bus_done <= 1'b0;
    end else begin
      rb_req <= 1'b0;
      bus_done <= 1'b0;
      case (read_state)
        ReadIdle: begin
          if (taprf_read) begin
            read_state <= ReadGate;
            gate_count <= '0;
            rb_addr <= addr[4:0];
          end else if (access) begin
            bus_done <= 1'b1;
          end
        end
        ReadGate: begin
          gate_count <= gate_count + 2'd1;
          if (gate_count == GateDelay) begin
            read_state <= ReadWait;
            rb_req <= 1'b1;
          end
        end
        ReadWait: begin
          if (rb_done) begin
            read_state <= ReadIdle;
            bus_done <= 1'b1;
          end
        end
        default: read_state <= ReadIdle;
      endcase
    end
  end

  assign rb_pending = (read_state != ReadIdle);

  // Read data
  logic clk_read;

  clk_gate u_gate_read (
    .clk     (clk),
    .en      ((read_state == ReadIdle && access && !taprf_read)
              || (read_state == ReadWait && rb_done) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (read_state == ReadWait) begin
      bus_rdata <= {12'd0, rb_data};
    end else begin
      bus_rdata <= access_we ? 32'd0 : read_value;
    end
  end

  // Correlator table port

  always_comb begin
    tbl_pos = '0;
    tbl_cw_bits = '0;
    for (int i = 0; i < UsfBits; i++) begin
      if (tbl_index == 6'(i)) begin
        tbl_pos = position[family][i];
        for (int c = 0; c < 8; c++) begin
          tbl_cw_bits[c] = codeword[family][c][i];
        end
      end
    end
  end

endmodule
