// LLR unit of one engine
//
// For one symbol we normalize alpha and beta to state 0 and register the 16
// branch sums a(p) + g(p, s) + b(s). The second stage registers the minimum
// sum over the symbols with each bit at 1 and at 0. The LLR of a bit is the
// difference of its two minimums, halved toward minus infinity and
// saturated, formed after the second register for the reorder buffer.
module sod_llr_unit
  import sod_pkg::*;
#(
  localparam int SUM_BITS = 10
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             valid,
  input  logic [3:0]                       position,
  input  logic [STATES*METRIC_BITS-1:0]    alpha,
  input  logic [LEVELS*BRANCH_BITS-1:0]    branch,
  input  logic [STATES*METRIC_BITS-1:0]    beta,
  output logic                             llr_valid,
  output logic [3:0]                       llr_position,
  output logic [2*LLR_BITS-1:0]            llr_value
);

  localparam logic signed [SUM_BITS:0] LLR_MAX = 2**(LLR_BITS-1) - 1;
  localparam logic signed [SUM_BITS:0] LLR_MIN = -(2**(LLR_BITS-1));

  function automatic logic signed [SUM_BITS-1:0] minimum(
    input logic signed [SUM_BITS-1:0] x,
    input logic signed [SUM_BITS-1:0] y
  );
    return (y < x) ? y : x;
  endfunction

  // minimum over p of the sums into two symbols
  function automatic logic signed [SUM_BITS-1:0] minimum_of_pair(
    input logic signed [SUM_BITS-1:0] sums [LEVELS],
    input int first_symbol,
    input int second_symbol
  );
    logic signed [SUM_BITS-1:0] level1 [4];
    for (int p = 0; p < STATES; p++) begin
      level1[p] = minimum(sums[4*first_symbol + p], sums[4*second_symbol + p]);
    end
    return minimum(minimum(level1[0], level1[1]), minimum(level1[2], level1[3]));
  endfunction

  function automatic logic [LLR_BITS-1:0] bit_llr(
    input logic signed [SUM_BITS-1:0] minimum_one,
    input logic signed [SUM_BITS-1:0] minimum_zero
  );
    logic signed [SUM_BITS:0] half;
    half = ($signed({minimum_one[SUM_BITS-1], minimum_one})
          - $signed({minimum_zero[SUM_BITS-1], minimum_zero})) >>> 1;
    if (half > LLR_MAX) begin
      return LLR_BITS'(LLR_MAX);
    end
    if (half < LLR_MIN) begin
      return LLR_BITS'(LLR_MIN);
    end
    return LLR_BITS'(half);
  endfunction

  logic sum_clk;
  logic minimum_clk;
  logic sum_valid;
  logic [3:0] sum_position;
  logic signed [SUM_BITS-1:0] sum_next [LEVELS];
  logic signed [SUM_BITS-1:0] sum [LEVELS];
  logic signed [SUM_BITS-1:0] minimum_next [4];
  logic signed [SUM_BITS-1:0] minimum_q [4];

  // normalized branch sums, entry 4s + p
  always_comb begin
    logic signed [METRIC_BITS-1:0] a [STATES];
    logic signed [METRIC_BITS-1:0] b [STATES];
    for (int i = 0; i < STATES; i++) begin
      a[i] = alpha[i*METRIC_BITS +: METRIC_BITS] - alpha[0 +: METRIC_BITS];
      b[i] = beta[i*METRIC_BITS +: METRIC_BITS] - beta[0 +: METRIC_BITS];
    end
    for (int s = 0; s < STATES; s++) begin
      for (int p = 0; p < STATES; p++) begin
        sum_next[4*s + p] = SUM_BITS'(a[p])
                          + $signed({4'b0, branch[(4*s + p)*BRANCH_BITS +: BRANCH_BITS]})
                          + SUM_BITS'(b[s]);
      end
    end
  end

  // sum stage
  sod_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
    sum_position <= position;
  end

  // minimums: MSB at 1 and 0, LSB at 1 and 0
  assign minimum_next[0] = minimum_of_pair(sum, 2, 3);
  assign minimum_next[1] = minimum_of_pair(sum, 0, 1);
  assign minimum_next[2] = minimum_of_pair(sum, 1, 2);
  assign minimum_next[3] = minimum_of_pair(sum, 0, 3);

  // minimum stage
  sod_clock_gate u_minimum_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    minimum_q <= minimum_next;
    llr_position <= sum_position;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      sum_valid <= valid;
      llr_valid <= sum_valid;
    end
  end

  // bit LLRs
  assign llr_value = {bit_llr(minimum_q[0], minimum_q[1]), bit_llr(minimum_q[2], minimum_q[3])};

endmodule
