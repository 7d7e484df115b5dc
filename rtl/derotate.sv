// Sample derotation by exp(-j p pi/8), two-cycle pipeline

module derotate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [3:0]  phase,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // The Q1.10 coefficients take only the magnitudes 0, 392, 724, 946 and 1024, so each input
  // forms its three multiples once and both products select from them. Signs are applied in the
  // sum, and where the magnitude is zero the sign is left free.
  typedef enum logic [2:0] {
    MAG_0,
    MAG_392,
    MAG_724,
    MAG_946,
    MAG_1024
  } magnitude_t;

  function automatic magnitude_t cos_magnitude(input logic [2:0] p);
    case (p)
      3'd0:    cos_magnitude = MAG_1024;
      3'd1, 3'd7: cos_magnitude = MAG_946;
      3'd2, 3'd6: cos_magnitude = MAG_724;
      3'd3, 3'd5: cos_magnitude = MAG_392;
      default: cos_magnitude = MAG_0;
    endcase
  endfunction

  function automatic logic signed [21:0] select(input magnitude_t m, input logic signed [21:0] x392,
                                                 input logic signed [21:0] x724,
                                                 input logic signed [21:0] x946,
                                                 input logic signed [11:0] r);
    case (m)
      MAG_392:  select = x392;
      MAG_724:  select = x724;
      MAG_946:  select = x946;
      MAG_1024: select = 22'(r) <<< 10;
      default:  select = '0;
    endcase
  endfunction

  logic signed [11:0] r_i;
  logic signed [11:0] r_q;
  logic signed [21:0] i_392;
  logic signed [21:0] i_724;
  logic signed [21:0] i_946;
  logic signed [21:0] q_392;
  logic signed [21:0] q_724;
  logic signed [21:0] q_946;
  magnitude_t         cos_mag;
  magnitude_t         sin_mag;
  logic               cos_neg;
  logic               sin_neg;

  assign r_i = in_i;
  assign r_q = in_q;
  assign i_392 = r_i * 22'sd392;
  assign i_724 = r_i * 22'sd724;
  assign i_946 = r_i * 22'sd946;
  assign q_392 = r_q * 22'sd392;
  assign q_724 = r_q * 22'sd724;
  assign q_946 = r_q * 22'sd946;
  assign cos_mag = cos_magnitude(phase[2:0]);
  assign sin_mag = cos_magnitude(phase[2:0] - 3'd4);
  assign cos_neg = phase[3] ^ phase[2];
  assign sin_neg = phase[3];

  // Magnitude products
  logic               valid_1;
  logic signed [21:0] ic_1;
  logic signed [21:0] qs_1;
  logic signed [21:0] qc_1;
  logic signed [21:0] is_1;
  logic               cos_neg_1;
  logic               sin_neg_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      ic_1 <= select(cos_mag, i_392, i_724, i_946, r_i);
      qs_1 <= select(sin_mag, q_392, q_724, q_946, r_q);
      qc_1 <= select(cos_mag, q_392, q_724, q_946, r_q);
      is_1 <= select(sin_mag, i_392, i_724, i_946, r_i);
      cos_neg_1 <= cos_neg;
      sin_neg_1 <= sin_neg;
    end
  end

  // Signed sum, round and saturate
  logic signed [23:0] term_ic;
  logic signed [23:0] term_qs;
  logic signed [23:0] term_qc;
  logic signed [23:0] term_is;
  logic signed [13:0] shifted_i;
  logic signed [13:0] shifted_q;

  assign term_ic = cos_neg_1 ? -24'(ic_1) : 24'(ic_1);
  assign term_qc = cos_neg_1 ? -24'(qc_1) : 24'(qc_1);
  assign term_qs = sin_neg_1 ? -24'(qs_1) : 24'(qs_1);
  assign term_is = sin_neg_1 ? 24'(is_1) : -24'(is_1);
  assign shifted_i = 14'((term_ic + term_qs + 24'sd512) >>> 10);
  assign shifted_q = 14'((term_qc + term_is + 24'sd512) >>> 10);

  function automatic logic [11:0] sat12(input logic signed [13:0] x);
    if (x > 14'sd2047) begin
      sat12 = 12'h7ff;
    end else if (x < -14'sd2048) begin
      sat12 = 12'h800;
    end else begin
      sat12 = x[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      out_i <= sat12(shifted_i);
      out_q <= sat12(shifted_q);
    end
  end

endmodule
