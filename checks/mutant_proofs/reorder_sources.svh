// Shared by the proofs of mutants 107 and 108, included right after the
// module's name and package import: the free inputs of engine 1's LLR unit,
// of engine 0's side, of the west LLR chain and of the insert pulse, the
// formal reset, and the registers that the tile puts in front of them.
(
  input logic                          clk,
  input logic                          rst_request,
  input logic                          engine0_valid_in,
  input logic [3:0]                    engine0_position_in,
  input logic [2*LLR_BITS-1:0]         engine0_value_in,
  input logic                          backward_valid_in,
  input logic [3:0]                    backward_position_in,
  input logic [STATES*METRIC_BITS-1:0] alpha_in,
  input logic [LEVELS*BRANCH_BITS-1:0] branch_in,
  input logic [STATES*METRIC_BITS-1:0] beta_in,
  input logic                          insert_in,
  input logic                          llr_in_valid_in,
  input logic [LLR_WORD_BITS-1:0]      llr_in_data_in
);

  localparam int PAIR_BITS = 2 * LLR_BITS;

  logic rst;
  logic power_up;

  // Every flop steps once a solver step, whatever clk does, and clk only
  // reaches the clock gates' latches. Held low, they pass the enable through.
  always_comb assume (!clk);

  formal_reset #(.MINIMUM(12)) u_reset (
    .clk     (clk),
    .request (rst_request),
    .rst     (rst),
    .power_up(power_up)
  );

  // registered sources, as in the tile
  logic                          engine0_valid;
  logic [3:0]                    engine0_position;
  logic [2*LLR_BITS-1:0]         engine0_value;
  logic                          backward_valid;
  logic [3:0]                    backward_position;
  logic [STATES*METRIC_BITS-1:0] alpha;
  logic [LEVELS*BRANCH_BITS-1:0] branch;
  logic [STATES*METRIC_BITS-1:0] beta;
  logic                          insert;
  logic                          llr_in_valid;
  logic [LLR_WORD_BITS-1:0]      llr_in_data;

  always_ff @(posedge clk) begin
    engine0_valid <= engine0_valid_in;
    engine0_position <= engine0_position_in;
    engine0_value <= engine0_value_in;
    backward_valid <= backward_valid_in;
    backward_position <= backward_position_in;
    alpha <= alpha_in;
    branch <= branch_in;
    beta <= beta_in;
    insert <= insert_in;
    llr_in_valid <= llr_in_valid_in;
    llr_in_data <= llr_in_data_in;
  end
