// One forward or backward recursion unit
//
// The unit takes one sample per cycle into its branch-metric stage and runs
// one trellis step per cycle on the registered metrics. The first step of a
// run starts from equal metrics in a warm-up, and from the start value
// otherwise. The metric register is clock gated while no step runs.
module sod_recursion
  import sod_pkg::*;
#(
  parameter bit BACKWARD = 1'b0,
  parameter bit WARM_UP = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [TABLE_BITS-1:0]             levels,
  input  logic                              sample_valid,
  input  logic                              sample_first,
  input  logic [SAMPLE_BITS-1:0]            sample,
  input  logic [STATES*METRIC_BITS-1:0]     start,
  output logic                              step_valid,
  output logic                              step_first,
  output logic [LEVELS*BRANCH_BITS-1:0]     branch,
  output logic [STATES*METRIC_BITS-1:0]     current,
  output logic [STATES*METRIC_BITS-1:0]     state
);

  logic [STATES*METRIC_BITS-1:0] state_next;
  logic step_clk;

  sod_branch_metric u_branch_metric (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .levels      (levels),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample      (sample),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .branch      (branch)
  );

  // metrics entering the step
  if (WARM_UP) begin : g_equal_start
    logic unused_start;
    assign unused_start = ^start;
    assign current = step_first ? '0 : state;
  end else begin : g_loaded_start
    assign current = step_first ? start : state;
  end

  // one add-compare-select per state
  for (genvar target = 0; target < STATES; target++) begin : g_state
    logic [STATES*BRANCH_BITS-1:0] candidate_branch;

    // forward: g(i, target), backward: g(target, i)
    for (genvar i = 0; i < STATES; i++) begin : g_branch
      if (BACKWARD) begin : g_backward
        assign candidate_branch[i*BRANCH_BITS +: BRANCH_BITS] =
          branch[(4*i + target)*BRANCH_BITS +: BRANCH_BITS];
      end else begin : g_forward
        assign candidate_branch[i*BRANCH_BITS +: BRANCH_BITS] =
          branch[(4*target + i)*BRANCH_BITS +: BRANCH_BITS];
      end
    end

    sod_acs u_acs (
      .valid     (step_valid),
      .metric    (current),
      .branch    (candidate_branch),
      .result    (state_next[target*METRIC_BITS +: METRIC_BITS])
    );
  end

  // metric register
  sod_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (step_valid),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    state <= state_next;
  end

endmodule
