// Trellis tap file, 32 x 20-bit flip-flops with registered read ports

module tap_rf #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     clk_free,
  input  logic                     clock_on,
  input  logic                     test_en,
  input  logic                     rst_n,
  input  logic                     we0,
  input  logic [4:0]               waddr0,
  input  logic [19:0]              wdata0,
  input  logic                     we1,
  input  logic [4:0]               waddr1,
  input  logic [19:0]              wdata1,
  input  logic [N_LANES+1:0][4:0]  rd_addr,
  input  logic                     rd_en,
  input  logic                     last_port_busy,
  output logic [N_LANES+1:0][19:0] rd_data,
  input  logic                     rb_req,
  input  logic [4:0]               rb_addr,
  output logic                     rb_done,
  output logic [19:0]              rb_data
);

  localparam int PORTS = N_LANES + 2;

  logic [31:0][19:0] entry;

  // Write ports, port 1 first, one clock gate an entry
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        write0;
    logic        write1;
    logic        clk_entry;
    logic [19:0] value;

    assign write0 = we0 && waddr0 == 5'(e);
    assign write1 = we1 && waddr1 == 5'(e);

    // Open in reset too. A simulation that starts in reset applies it only at a clock edge.
    clk_gate u_gate_entry (
      .clk     (clk_free),
      .en      ((clock_on && (write0 || write1)) || !rst_n),
      .test_en (test_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write1 ? wdata1 : wdata0;
      end
    end

    assign entry[e] = value;
  end

  // Register read-back on the last port
  logic       rb_pending;
  logic [4:0] rb_addr_held;
  logic       rb_issue;

  assign rb_issue = rb_pending && !last_port_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_done <= 1'b0;
    end else begin
      rb_done <= rb_issue;
      if (rb_req) begin
        rb_pending <= 1'b1;
      end else if (rb_issue) begin
        rb_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      rb_addr_held <= rb_addr;
    end
  end

  // Read ports. One gate serves them all, open when any port reads. Gates of their own
  // would need a register for each port, and the layout scripts find the read flops by
  // the name rd_data.
  logic [PORTS-1:0][4:0] port_addr;
  logic                  clk_read;

  always_comb begin
    port_addr = rd_addr;
    if (rb_issue) begin
      port_addr[PORTS-1] = rb_addr_held;
    end
  end

  clk_gate u_gate_read (
    .clk     (clk_free),
    .en      (clock_on && (rd_en || rb_issue)),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    for (int p = 0; p < PORTS; p++) begin
      rd_data[p] <= entry[port_addr[p]];
    end
  end

  assign rb_data = rd_data[PORTS-1];

endmodule
