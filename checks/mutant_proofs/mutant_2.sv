// Mutant 2: bit 0 of candidate 3 at 0 in the compare of candidates 3 and 2
//
// The mutant sits in the state-3 compare-select of a backward warm-up unit.
// We prove two facts of one compare-select step, for every set of four
// metrics that lie within 63 of one of them (the base) and every four
// branch metrics: the original's result lies within 63 of the same base,
// and the mutated compare-select selects the same metric. The run record
// gives the induction over the warm-up loop that these two facts close.
// A proof over the whole unit did not finish.
module mutant_2
  import sod_pkg::*;
(
  input logic [STATES*METRIC_BITS-1:0] metric,
  input logic [STATES*BRANCH_BITS-1:0] branch,
  input logic [1:0]                    base
);

  localparam logic [METRIC_BITS-1:0] SPREAD = METRIC_BITS'((1 << BRANCH_BITS) - 1);

  logic [METRIC_BITS-1:0] base_metric;
  logic [METRIC_BITS-1:0] original_result;
  logic [METRIC_BITS-1:0] mutant_result;
  logic [METRIC_BITS-1:0] offset;

  assign base_metric = metric[base*METRIC_BITS +: METRIC_BITS];

  sod_acs original (
    .valid (1'b1),
    .metric(metric),
    .branch(branch),
    .result(original_result)
  );

  sod_acs_mutant mutant (
    .valid (1'b1),
    .metric(metric),
    .branch(branch),
    .result(mutant_result)
  );

  // metrics of a live step
  always_comb begin
    for (int i = 0; i < STATES; i++) begin
      offset = metric[i*METRIC_BITS +: METRIC_BITS] - base_metric;
      assume (offset <= SPREAD);
    end
  end

  always_comb begin
    assert (original_result - base_metric <= SPREAD);
    assert (mutant_result == original_result);
  end

endmodule
