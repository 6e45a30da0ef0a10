// Mutant 107 of the tile: engine 1's sum_valid in the LLR unit stuck at 1
//
// The mutant keeps the minimum stage clocked in every cycle and holds
// llr_valid at 1 outside a reset, so the reorder buffer rewrites engine 1's
// latest position in every cycle. We drive the original and the mutated LLR
// unit from the same free inputs, each into an original reorder buffer, with
// engine 0's side, the west LLR chain and the insert pulse free but for the
// control's rule that an insert after a reset comes only once engine 1 has
// written all 16 positions. We assert that both buffers drive the same LLR
// chain register in every cycle.
module mutant_107
  import sod_pkg::*;
`include "reorder_sources.svh"

  // both LLR units of engine 1
  logic                 original_valid;
  logic [3:0]           original_position;
  logic [PAIR_BITS-1:0] original_value;
  logic                 mutant_valid;
  logic [3:0]           mutant_position;
  logic [PAIR_BITS-1:0] mutant_value;

  sod_llr_unit original_llr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .valid       (backward_valid),
    .position    (backward_position),
    .alpha       (alpha),
    .branch      (branch),
    .beta        (beta),
    .llr_valid   (original_valid),
    .llr_position(original_position),
    .llr_value   (original_value)
  );

  sod_llr_unit_mutant mutant_llr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .valid       (backward_valid),
    .position    (backward_position),
    .alpha       (alpha),
    .branch      (branch),
    .beta        (beta),
    .llr_valid   (mutant_valid),
    .llr_position(mutant_position),
    .llr_value   (mutant_value)
  );

  // both reorder buffers
  logic                     original_out_valid;
  logic [LLR_WORD_BITS-1:0] original_out_data;
  logic                     mutant_out_valid;
  logic [LLR_WORD_BITS-1:0] mutant_out_data;

  sod_reorder original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .llr_valid    ({original_valid, engine0_valid}),
    .llr_position ({original_position, engine0_position}),
    .llr_value    ({original_value, engine0_value}),
    .llr_half     (2'b10),
    .insert       (insert),
    .llr_in_valid (llr_in_valid),
    .llr_in_data  (llr_in_data),
    .llr_out_valid(original_out_valid),
    .llr_out_data (original_out_data)
  );

  sod_reorder mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .llr_valid    ({mutant_valid, engine0_valid}),
    .llr_position ({mutant_position, engine0_position}),
    .llr_value    ({mutant_value, engine0_value}),
    .llr_half     (2'b10),
    .insert       (insert),
    .llr_in_valid (llr_in_valid),
    .llr_in_data  (llr_in_data),
    .llr_out_valid(mutant_out_valid),
    .llr_out_data (mutant_out_data)
  );

  // Positions that the original engine 1 has written since the reset, and
  // whether it has shown a valid since then.
  logic [SUB_BLOCK-1:0] written_q = '0;
  logic                 shown_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
      shown_q <= 1'b0;
    end else if (original_valid) begin
      written_q[original_position] <= 1'b1;
      shown_q <= 1'b1;
    end
  end

  // insert rule of the control
  always_comb begin
    if (insert) begin
      assume (&written_q);
    end
  end

  // same power-up state in both copies
  logic same_units;

  always_comb begin
    same_units = original_llr.sum_position == mutant_llr.sum_position
                 && original_llr.llr_position == mutant_llr.llr_position;
    for (int i = 0; i < LEVELS; i++) begin
      same_units &= original_llr.sum[i] == mutant_llr.sum[i];
    end
    for (int i = 0; i < 4; i++) begin
      same_units &= original_llr.minimum_q[i] == mutant_llr.minimum_q[i];
    end
  end

  for (genvar q = 0; q < SYMBOLS; q++) begin : g_pair
    always_comb begin
      if (power_up) begin
        assume (original.g_position[q].pair == mutant.g_position[q].pair);
      end
    end
  end

  always_comb begin
    if (power_up) begin
      assume (same_units);
      assume (original_out_valid == mutant_out_valid);
      assume (original_out_data == mutant_out_data);
    end
  end

  // outputs
  always_comb begin
    assert (original_out_valid == mutant_out_valid);
    assert (original_out_data == mutant_out_data);
  end

  // Invariants for the induction. The sum stage is the same in both units.
  // Once the original has shown a valid since the reset, both units hold the
  // same minimums and position, which the original has already written to
  // its buffer. Engine 0's positions always agree, engine 1's once written.
  // OUTPUTS_ONLY leaves them out, so that a bounded run fails on the outputs alone.
`ifndef OUTPUTS_ONLY
  logic rst_before;

  always_ff @(posedge clk) begin
    rst_before <= rst;
  end

  always_comb begin
    assert (original_llr.sum_position == mutant_llr.sum_position);
    for (int i = 0; i < LEVELS; i++) begin
      assert (original_llr.sum[i] == mutant_llr.sum[i]);
    end
    if (shown_q || original_valid) begin
      assert (same_units);
    end
    if (written_q != '0) begin
      assert (shown_q);
    end
    if (!power_up) begin
      assert (mutant_valid == !rst_before);
    end
  end

  for (genvar q = 0; q < SYMBOLS; q++) begin : g_helper
    if (q < SUB_BLOCK) begin : g_engine0
      always_comb assert (original.g_position[q].pair == mutant.g_position[q].pair);
    end else begin : g_engine1
      always_comb begin
        if (written_q[q - SUB_BLOCK]) begin
          assert (original.g_position[q].pair == mutant.g_position[q].pair);
        end
        if (shown_q && !original_valid && original_position == 4'(q - SUB_BLOCK)) begin
          assert (original.g_position[q].pair == original_value);
        end
      end
    end
  end
`endif

`ifdef COVER
  // a position that only the mutant writes
  logic differs;

  always_comb begin
    differs = 1'b0;
    for (int q = SUB_BLOCK; q < SYMBOLS; q++) begin
      differs |= original.buffer[q*PAIR_BITS +: PAIR_BITS] != mutant.buffer[q*PAIR_BITS +: PAIR_BITS];
    end
    cover (!rst && differs);
  end
`endif

endmodule
