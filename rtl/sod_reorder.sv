// Reorder buffer and LLR chain register
//
// Each engine writes every LLR straight into its stream position, so the
// buffer fills in reverse symbol order without a second copy. On the insert
// pulse the LLR chain register takes the buffer in place of the empty slot
// from the west, and otherwise it forwards the west neighbour's chain.
module sod_reorder
  import sod_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic [ENGINES-1:0]                   llr_valid,
  input  logic [ENGINES-1:0][3:0]              llr_position,
  input  logic [ENGINES-1:0][2*LLR_BITS-1:0]   llr_value,
  input  logic [ENGINES-1:0]                   llr_half,
  input  logic                                 insert,
  input  logic                                 llr_in_valid,
  input  logic [LLR_WORD_BITS-1:0]             llr_in_data,
  output logic                                 llr_out_valid,
  output logic [LLR_WORD_BITS-1:0]             llr_out_data
);

  localparam int PAIR_BITS = 2 * LLR_BITS;

  logic [LLR_WORD_BITS-1:0] buffer;
  logic chain_clk;

  // stream positions
  for (genvar q = 0; q < SYMBOLS; q++) begin : g_position
    localparam int HALF = q / SUB_BLOCK;
    localparam int OWNER = HALF % ENGINES;

    logic write;
    logic position_clk;
    logic [PAIR_BITS-1:0] pair;

    assign write = llr_valid[OWNER] && llr_half[OWNER] == 1'(HALF) && llr_position[OWNER] == 4'(q % SUB_BLOCK);

    sod_clock_gate u_position_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (position_clk)
    );

    always_ff @(posedge position_clk) begin
      pair <= llr_value[OWNER];
    end

    assign buffer[q*PAIR_BITS +: PAIR_BITS] = pair;
  end

  // LLR chain register
  sod_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (insert || llr_in_valid),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      llr_out_valid <= 1'b0;
    else
      llr_out_valid <= insert || llr_in_valid;
  end

  always_ff @(posedge chain_clk) begin
    llr_out_data <= insert ? buffer : llr_in_data;
  end

`ifndef SYNTHESIS
  // Checks start after a reset of at least four cycles with scan_en low. A
  // shorter pulse comes only from the synchronizers' random state at power-up,
  // and it need not reach the rest of the array on the same edges. Scan shift
  // leaves the state, and in a netlist the tiles' rst, to the chains.
  logic [2:0] reset_cycles = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= '0;
      reset_seen <= 1'b0;
    end else if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  insert_free : assert property (@(posedge clk) disable iff (rst || !reset_seen) !(insert && llr_in_valid))
    else $error("LLR insertion over a valid word from the west");
`endif

endmodule
