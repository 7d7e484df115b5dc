// Register port bridge from clk_fab to the core register bus
//
// The fabric side holds an access in registers and raises a request level, which the core side
// takes through a synchronizer. The core copies the held fields, runs one bus access, keeps the
// read data and raises an acknowledge level until the request level falls. A core reset clears
// the whole fabric side at once, and the master's held request then starts the access again
// after the reset. A fabric reset reaches the core side only through a synchronizer and abandons
// the core's handshake without an acknowledge. The core's copy of the fields and its read data
// have no reset, because the fabric may still be sampling them when the core resets.

module reg_bridge (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        core_rst_in_fab_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        fab_rst_in_core_n,
  output logic        bus_req,
  output logic        bus_we,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  logic        fab_side_rst_n;
  logic        req_level;
  logic        ack_sync;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        fab_start;
  logic        fab_take;

  logic        req_sync;
  logic        fab_ok;
  logic        serving;
  logic        ack_level;
  logic        access_pending;
  logic        core_start;
  logic [31:0] core_rdata;

  // Fabric side
  // Every fabric flop reads the acknowledge synchronizer, so all of them are cleared by both
  // resets, and no flop outside the group sees the core reset's asynchronous assertion
  assign fab_side_rst_n = fab_rst_n & core_rst_in_fab_n;

  // A new access waits until the core's acknowledge of the last one reads low
  assign fab_start = reg_req && !req_level && !reg_ack && !ack_sync;
  assign fab_take = req_level && ack_sync;

  // The fields load in every cycle before the request level rises. They hold through a fabric
  // reset, because the core can still start on the old request level for two core edges after
  // the reset clears it. Only the core reset clears them, since the request level that gates
  // their clock falls with it.
  // The gate's enable comes from the reg_req pin through one AND-OR. With the pin's 4.3 ns and
  // the gate's clock 0.5 ns ahead of its flops, it still has about 4.2 ns at the slow corner.
  logic clk_held;

  clk_gate u_gate_held (
    .clk     (clk_fab),
    .en      ((reg_req && !req_level && fab_rst_n) || !core_rst_in_fab_n),
    .test_en (test_en),
    .gclk    (clk_held)
  );

  always_ff @(posedge clk_held or negedge core_rst_in_fab_n) begin
    if (!core_rst_in_fab_n) begin
      held_we    <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
    end else begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // A core reset drops the request level, and the master, which holds reg_req until it sees
  // reg_ack, raises it again after the reset
  always_ff @(posedge clk_fab or negedge fab_side_rst_n) begin
    if (!fab_side_rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (fab_start)
        req_level <= 1'b1;
      else if (fab_take)
        req_level <= 1'b0;

      if (fab_take && reg_req)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;
    end
  end

  // Read data to the port, also open in reset for a simulation that starts in it
  logic clk_reply;

  clk_gate u_gate_reply (
    .clk     (clk_fab),
    .en      (fab_take || !fab_side_rst_n),
    .test_en (test_en),
    .gclk    (clk_reply)
  );

  always_ff @(posedge clk_reply or negedge fab_side_rst_n) begin
    if (!fab_side_rst_n)
      reg_rdata <= '0;
    else
      reg_rdata <= core_rdata;
  end

  // The core reset clears this synchronizer at once, so an acknowledge that the core gave
  // before its reset is never taken. The access is then repeated after the core reset.
  sync_2ff u_ack_sync (
    .clk   (clk_fab),
    .rst_n (fab_side_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Core side
  sync_2ff u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // The fabric reset stops the handshake through a synchronized copy, so that no core flop sees
  // it change between clock edges. The acknowledge level drops at most three core cycles after
  // the pin, long before the fabric samples it again after its own reset.
  sync_2ff u_fab_ok_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (fab_rst_in_core_n),
    .q     (fab_ok)
  );

  assign core_start = req_sync && fab_ok && !serving && !access_pending && !bus_req;

  // Bus fields and read data, each on a gate opened by its load
  logic clk_request;
  logic clk_read;

  clk_gate u_gate_request (
    .clk     (clk_core),
    .en      (core_start),
    .test_en (test_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_request) begin
    bus_we    <= held_we;
    bus_addr  <= held_addr;
    bus_wdata <= held_wdata;
  end

  clk_gate u_gate_read (
    .clk     (clk_core),
    .en      (bus_done),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    core_rdata <= bus_rdata;
  end

  // Bus access tracking, kept through a fabric reset so that no access overlaps the next
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_req        <= 1'b0;
      access_pending <= 1'b0;
      serving        <= 1'b0;
    end else begin
      bus_req <= core_start;

      if (bus_req)
        access_pending <= 1'b1;
      else if (bus_done)
        access_pending <= 1'b0;

      if (!fab_ok)
        serving <= 1'b0;
      else if (core_start)
        serving <= 1'b1;
      else if (ack_level && !req_sync)
        serving <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      ack_level <= 1'b0;
    else if (!fab_ok)
      ack_level <= 1'b0;
    else if (serving && !ack_level && bus_done)
      ack_level <= 1'b1;
    else if (!req_sync)
      ack_level <= 1'b0;
  end

endmodule
