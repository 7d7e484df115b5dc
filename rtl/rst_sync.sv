// Reset synchronizer, asynchronous assertion and synchronous release

module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;
  logic rst_n_sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage      <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      stage      <= 1'b1;
      rst_n_sync <= stage;
    end
  end

  // In scan mode the pin drives the reset tree directly, so that the tester controls it
  assign rst_n_out = scan_mode ? rst_n_in : rst_n_sync;

endmodule
