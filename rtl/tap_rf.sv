// Trellis tap file, 32 x 20-bit flip-flops with registered read ports

module tap_rf #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     we0,
  input  logic [4:0]               waddr0,
  input  logic [19:0]              wdata0,
  input  logic                     we1,
  input  logic [4:0]               waddr1,
  input  logic [19:0]              wdata1,
  input  logic [N_LANES+1:0][4:0]  rd_addr,
  input  logic                     last_port_busy,
  output logic [N_LANES+1:0][19:0] rd_data,
  input  logic                     rb_req,
  input  logic [4:0]               rb_addr,
  output logic                     rb_done,
  output logic [19:0]              rb_data
);

  localparam int PORTS = N_LANES + 2;

  logic [31:0][19:0] entry;

  // Write ports, port 1 first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (we1 && waddr1 == 5'(e)) begin
          entry[e] <= wdata1;
        end else if (we0 && waddr0 == 5'(e)) begin
          entry[e] <= wdata0;
        end
      end
    end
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

  // Read ports
  logic [PORTS-1:0][4:0] port_addr;

  always_comb begin
    port_addr = rd_addr;
    if (rb_issue) begin
      port_addr[PORTS-1] = rb_addr_held;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rd_data[p] <= entry[port_addr[p]];
    end
  end

  assign rb_data = rd_data[PORTS-1];

endmodule
