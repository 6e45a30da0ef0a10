// Radix-4 add-compare-select of one state
//
// Four candidates metric(i) + branch(i) are compared pairwise by the sign of
// their modulo-256 difference, which is exact because the candidates of one
// step span at most 126. Synthesis merges each candidate difference into one
// add tree, which closed the loop as fast as branch-metric differences taken
// a cycle early, for fewer flops. The lowest index wins a tie, which keeps the
// select one-hot, and the result is an AND-OR of the candidates under that
// select.
module sod_acs
  import sod_pkg::*;
#(
  localparam int PAIRS = 6
) (
  input  logic                               valid,
  input  logic [STATES*METRIC_BITS-1:0]      metric,
  input  logic [STATES*BRANCH_BITS-1:0]      branch,
  output logic [METRIC_BITS-1:0]             result
);

  localparam int PAIR_LOW [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic [METRIC_BITS-1:0] candidate [STATES];
  logic [PAIRS-1:0] high_smaller;
  logic [STATES-1:0] select;

  // candidates
  always_comb begin
    for (int i = 0; i < STATES; i++) begin
      candidate[i] = metric[i*METRIC_BITS +: METRIC_BITS]
                   + METRIC_BITS'(branch[i*BRANCH_BITS +: BRANCH_BITS]);
    end
  end

  // pairwise compares, sign of candidate(high) - candidate(low)
  always_comb begin
    logic [METRIC_BITS-1:0] sum;
    for (int pair = 0; pair < PAIRS; pair++) begin
      sum = candidate[PAIR_HIGH[pair]] - candidate[PAIR_LOW[pair]];
      high_smaller[pair] = sum[METRIC_BITS-1];
    end
  end

  // one-hot select, lowest index wins a tie
  assign select[0] = !high_smaller[0] && !high_smaller[1] && !high_smaller[2];
  assign select[1] = high_smaller[0] && !high_smaller[3] && !high_smaller[4];
  assign select[2] = high_smaller[1] && high_smaller[3] && !high_smaller[5];
  assign select[3] = high_smaller[2] && high_smaller[4] && high_smaller[5];

  always_comb begin
    result = '0;
    for (int i = 0; i < STATES; i++) begin
      result |= {METRIC_BITS{select[i]}} & candidate[i];
    end
  end

`ifndef SYNTHESIS
  // The AND-OR equals the priority select only while the select is one-hot.
  // That holds whenever the candidates lie within 126 of each other, as they
  // do from the first step after a reset; a state from before the reset
  // is not judged.
  always_comb begin
    logic in_range;
    logic [METRIC_BITS-1:0] offset;
    in_range = 1'b0;
    for (int low = 0; low < STATES; low++) begin
      logic fits;
      fits = 1'b1;
      for (int i = 0; i < STATES; i++) begin
        offset = candidate[i] - candidate[low];
        fits &= offset <= METRIC_BITS'(126);
      end
      in_range |= fits;
    end
    if (valid && in_range) begin
      assert ($onehot(select))
        else $error("sod_acs: select %b is not one-hot", select);
    end
  end
`endif

endmodule
