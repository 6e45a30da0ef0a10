// Branch metrics of one recursion unit
//
// We form the 16 metrics min((y - L)^2, 63) of one sample in a registered
// stage, clock gated on its sample valid.
module sod_branch_metric
  import sod_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic [TABLE_BITS-1:0]                     levels,
  input  logic                                      sample_valid,
  input  logic                                      sample_first,
  input  logic [SAMPLE_BITS-1:0]                    sample,
  output logic                                      step_valid,
  output logic                                      step_first,
  output logic [LEVELS*BRANCH_BITS-1:0]             branch
);

  // A distance of 8 or more already saturates, so only 3 bits get squared.
  function automatic logic [BRANCH_BITS-1:0] square_metric(
    input logic [SAMPLE_BITS-1:0] y,
    input logic [LEVEL_BITS-1:0]  level
  );
    logic [SAMPLE_BITS:0] distance;
    logic [SAMPLE_BITS:0] magnitude;
    logic [BRANCH_BITS-1:0] root;
    distance = {y[SAMPLE_BITS-1], y} - {level[LEVEL_BITS-1], level};
    magnitude = distance[SAMPLE_BITS] ? -distance : distance;
    root = BRANCH_BITS'(magnitude[2:0]);
    if (magnitude[SAMPLE_BITS:3] != '0) begin
      return '1;
    end
    return root * root;
  endfunction

  logic [LEVELS*BRANCH_BITS-1:0] branch_next;
  logic stage_clk;

  // metrics, entry 4s + p
  always_comb begin
    for (int entry = 0; entry < LEVELS; entry++) begin
      branch_next[entry*BRANCH_BITS +: BRANCH_BITS] =
        square_metric(sample, levels[entry*LEVEL_BITS +: LEVEL_BITS]);
    end
  end

  // stage register
  sod_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    branch <= branch_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
    end else begin
      step_valid <= sample_valid;
      step_first <= sample_valid & sample_first;
    end
  end

endmodule
