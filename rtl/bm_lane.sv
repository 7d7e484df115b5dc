// Branch-metric lane of the trellis. Lane LANE takes destinations LANE, LANE + N_LANES and so
// on, one branch a cycle and all branches of a destination in a row, through the tap read,
// difference, squares, branch metric with path metric fetch, and a running add-compare-select.
// Beside the winner it keeps, for each soft bit of the step, the best counted total with the
// bit at 0 and at 1, which the merge folds across lanes once the step's last branch is in.

module bm_lane #(
  parameter int N_LANES = 4,
  parameter int LANE    = 0
) (
  input  logic                     clk,
  input  logic                     clk_free,
  input  logic                     clock_on,
  input  logic                     test_en,
  input  logic                     rst_n,
  input  logic                     mod_8psk,
  input  logic [3:0]               bm_shift,
  input  logic [3:0]               tail_mask,
  input  logic                     tail_8psk,
  input  logic [4:0]               issue_slot,
  input  logic [4:0]               diff_slot,
  input  logic                     square_valid,
  input  logic [4:0]               square_slot,
  output logic [4:0]               tap_addr,
  input  logic [19:0]              tap_data,
  input  logic signed [12:0]       rho_i,
  input  logic signed [12:0]       rho_q,
  input  logic [15:0][19:0]        pm,
  output logic [19:0]              best,
  output logic [2:0]               best_source,
  output logic [5:0][19:0]         soft_min,
  output logic [5:0]               soft_found
);

  // Destination of a branch slot
  function automatic logic [3:0] gmsk_dest(input logic [4:0] slot);
    gmsk_dest = 4'(int'(slot[4:1]) * N_LANES + LANE);
  endfunction

  function automatic logic [2:0] psk_dest(input logic [4:0] slot);
    psk_dest = 3'(int'(slot[4:3]) * N_LANES + LANE);
  endfunction

  // Tap read
  logic [3:0] issue_gmsk;
  logic [2:0] issue_psk;

  assign issue_gmsk = gmsk_dest(issue_slot);
  assign issue_psk = psk_dest(issue_slot);
  assign tap_addr = mod_8psk ? {3'd0, issue_psk[1:0]} : {issue_slot[0], issue_gmsk};

  // Expected sample and difference
  function automatic logic signed [10:0] sat11(input logic signed [13:0] x);
    if (x > 14'sd1023) begin
      sat11 = 11'sd1023;
    end else if (x < -14'sd1024) begin
      sat11 = -11'sd1024;
    end else begin
      sat11 = x[10:0];
    end
  endfunction

  logic [2:0]         diff_psk;
  logic               negate;
  logic signed [9:0]  tap_i;
  logic signed [9:0]  tap_q;
  logic signed [13:0] error_i;
  logic signed [13:0] error_q;
  logic signed [10:0] diff_i;
  logic signed [10:0] diff_q;

  assign diff_psk = psk_dest(diff_slot);
  assign negate = mod_8psk && diff_psk[2];
  assign tap_i = tap_data[9:0];
  assign tap_q = tap_data[19:10];
  assign error_i = negate ? 14'(rho_i) + 14'(tap_i) : 14'(rho_i) - 14'(tap_i);
  assign error_q = negate ? 14'(rho_q) + 14'(tap_q) : 14'(rho_q) - 14'(tap_q);

  always_ff @(posedge clk) begin
    diff_i <= sat11(error_i);
    diff_q <= sat11(error_q);
  end

  // Squares, summed with the rounding constant in one tree
  logic [21:0] rounding;
  logic [21:0] energy;

  assign rounding = (bm_shift == 4'd0) ? 22'd0 : 22'd1 << (bm_shift - 4'd1);

  always_ff @(posedge clk) begin
    energy <= 22'(diff_i * diff_i) + 22'(diff_q * diff_q) + rounding;
  end

  // Branch control from here on is decoded in the lane, a stage ahead of its use, so that
  // the shared slot broadcast stays out of the fetch mux and the add-compare-select loop.
  logic       fetch_valid;
  logic [4:0] fetch_slot;
  logic [3:0] square_gmsk;
  logic [3:0] source;

  assign square_gmsk = gmsk_dest(square_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= square_slot;
    source <= mod_8psk ? {1'b0, square_slot[2:0]} : {square_slot[0], square_gmsk[3:1]};
  end

  // Branch metric and path metric fetch
  logic [21:0] scaled;
  logic [15:0] bm;
  logic [19:0] path;

  assign scaled = energy >> bm_shift;

  always_ff @(posedge clk) begin
    bm <= (|scaled[21:16]) ? 16'hffff : scaled[15:0];
    path <= pm[source];
  end

  // The sign of path + bm - reference comes from a carry-save sum, so the compare runs
  // beside the adder that forms the total.
  function automatic logic beats(input logic [19:0] a, input logic [15:0] b, input logic [19:0] reference);
    logic [19:0] wide_b;
    logic [19:0] sum;
    logic [19:0] carry;
    logic [19:0] total;
    wide_b = {4'd0, b};
    sum = a ^ wide_b ^ ~reference;
    carry = (a & wide_b) | (a & ~reference) | (wide_b & ~reference);
    total = sum + {carry[18:0], 1'b1};
    beats = total[19];
  endfunction

  // Add-compare-select controls
  logic [3:0] fetch_gmsk;
  logic [2:0] fetch_psk;
  logic [2:0] label;
  logic       counted;
  logic       acs_valid;
  logic       first_of_dest;
  logic       first_of_step;
  logic [2:0] acs_source;
  logic [2:0] bit_value;
  logic [2:0] use_pair;

  assign fetch_gmsk = gmsk_dest(fetch_slot);
  assign fetch_psk = psk_dest(fetch_slot);
  assign counted = mod_8psk ? (!tail_8psk || fetch_psk == 3'd0) : (fetch_gmsk & tail_mask) == 4'd0;

  // 8PSK bits of the source symbol, first bit in bit 2
  always_comb begin
    case (fetch_slot[2:0])
      3'd0: label = 3'b111;
      3'd1: label = 3'b011;
      3'd2: label = 3'b010;
      3'd3: label = 3'b000;
      3'd4: label = 3'b001;
      3'd5: label = 3'b101;
      3'd6: label = 3'b100;
      default: label = 3'b110;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_of_dest <= mod_8psk ? fetch_slot[2:0] == 3'd0 : !fetch_slot[0];
    first_of_step <= fetch_slot == 5'd0;
    acs_source <= fetch_slot[2:0];
    bit_value <= mod_8psk ? label : {3{fetch_slot[0]}};
    use_pair <= mod_8psk ? {3{counted}} : {2'b00, counted};
  end

  // Add-compare-select
  logic [19:0] total;

  assign total = path + {4'd0, bm};

  always_ff @(posedge clk) begin
    if (acs_valid && (first_of_dest || beats(path, bm, best))) begin
      best <= total;
      best_source <= acs_source;
    end
  end

  // Soft-bit minima, pair x for bit x of the label (GMSK pair 0 only)
  logic [2:0] take;

  for (genvar x = 0; x < 3; x++) begin : g_soft
    logic found;

    assign found = soft_found[2*x+int'(bit_value[x])] && !first_of_step;
    assign take[x] = use_pair[x] && (!found || beats(path, bm, soft_min[2*x+int'(bit_value[x])]));
  end

  // Minimum m gets its own gate, open for the branches that can replace it and at a step's
  // first branch. The compare stays out of the enable, as it closes the one-cycle loop.
  for (genvar m = 0; m < 6; m++) begin : g_soft_min
    logic        select;
    logic        clk_minimum;
    logic [19:0] minimum;
    logic        found;

    assign select = use_pair[m / 2] && bit_value[m / 2] == 1'(m % 2);

    clk_gate u_gate_minimum (
      .clk     (clk_free),
      .en      (clock_on && acs_valid && (select || first_of_step)),
      .test_en (test_en),
      .gclk    (clk_minimum)
    );

    always_ff @(posedge clk_minimum) begin
      if (take[m / 2] && bit_value[m / 2] == 1'(m % 2)) begin
        minimum <= total;
        found <= 1'b1;
      end else if (first_of_step) begin
        found <= 1'b0;
      end
    end

    assign soft_min[m] = minimum;
    assign soft_found[m] = found;
  end

endmodule
