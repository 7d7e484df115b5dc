// Trellis sample fetch: one burst buffer read a step, derotated and rounded to the tap file's scale

module sample_feed (
  input  logic              clk_free,
  input  logic              clock_on,
  input  logic              test_en,
  input  logic              rst_n,
  input  logic              mod_8psk,
  input  logic              dir_fwd,
  input  logic [2:0]        offset,
  input  logic [2:0]        fwd_offset,
  input  logic              fetch,
  input  logic [5:0]        fetch_step,
  input  logic              advance,
  output logic              rd_en,
  output logic [7:0]        rd_addr,
  input  logic [31:0]       rd_data,
  output logic signed [9:0] rho_i,
  output logic signed [9:0] rho_q
);

  // Sample index of a step
  logic [7:0] index;

  always_comb begin
    if (dir_fwd) begin
      index = 8'd87 + 8'(fetch_step) + 8'(fwd_offset);
    end else if (mod_8psk) begin
      index = 8'd64 - 8'(fetch_step) - 8'(offset);
    end else begin
      index = 8'd64 - 8'(fetch_step);
    end
  end

  // Burst buffer read. The read flags run one stage past the data into read_wait[2],
  // which copies the derotator's inner valid flag for its clock gate. This gate and the
  // derotator's are open in reset too, because a simulation that starts with rst_n low
  // applies the reset only at a clock edge.
  logic [2:0] read_wait;
  logic       clk_read;

  clk_gate u_gate_read (
    .clk     (clk_free),
    .en      ((clock_on && (fetch || rd_en || read_wait != 3'd0)) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      read_wait <= '0;
    end else begin
      rd_en <= fetch;
      read_wait <= {read_wait[1:0], rd_en};
      if (fetch) begin
        rd_addr <= index;
      end
    end
  end

  // Derotation phase, from the address held until the next fetch. The modulation only
  // changes at a half's start, which a fetch follows, so the read gate's cycles suffice.
  logic [3:0] phase;

  always_ff @(posedge clk_read) begin
    phase <= mod_8psk ? 4'(rd_addr[3:0] * 4'd3) : {rd_addr[1:0], 2'b00};
  end

  // Derotation, clocked while a sample or either of its valid flags is inside
  logic        rotated_valid;
  logic [11:0] rotated_i;
  logic [11:0] rotated_q;
  logic        clk_derotate;

  clk_gate u_gate_derotate (
    .clk     (clk_free),
    .en      ((clock_on && (read_wait[1] || read_wait[2] || rotated_valid)) || !rst_n),
    .test_en (test_en),
    .gclk    (clk_derotate)
  );

  derotate u_derotate (
    .clk       (clk_derotate),
    .rst_n     (rst_n),
    .in_valid  (read_wait[1]),
    .in_i      (rd_data[11:0]),
    .in_q      (rd_data[27:16]),
    .phase     (phase),
    .out_valid (rotated_valid),
    .out_i     (rotated_i),
    .out_q     (rotated_q)
  );

  // Round to 10 bits
  function automatic logic signed [9:0] round10(input logic signed [11:0] y);
    logic signed [12:0] biased;
    logic signed [10:0] scaled;
    biased = 13'(y) + 13'sd2;
    scaled = 11'(biased >>> 2);
    if (scaled > 11'sd511) begin
      round10 = 10'sd511;
    end else if (scaled < -11'sd512) begin
      round10 = -10'sd512;
    end else begin
      round10 = scaled[9:0];
    end
  endfunction

  logic signed [9:0] next_i;
  logic signed [9:0] next_q;
  logic              clk_next;
  logic              clk_rho;

  clk_gate u_gate_next (
    .clk     (clk_free),
    .en      (clock_on && rotated_valid),
    .test_en (test_en),
    .gclk    (clk_next)
  );

  clk_gate u_gate_rho (
    .clk     (clk_free),
    .en      (clock_on && advance),
    .test_en (test_en),
    .gclk    (clk_rho)
  );

  always_ff @(posedge clk_next) begin
    next_i <= round10(rotated_i);
    next_q <= round10(rotated_q);
  end

  always_ff @(posedge clk_rho) begin
    rho_i <= next_i;
    rho_q <= next_q;
  end

endmodule
