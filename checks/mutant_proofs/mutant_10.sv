// Mutant 10: forward_tail of an engine resets to 1 instead of 0
//
// The mutant writes store address 0 during the reset and in the first cycle
// after it, and then counts its write index to 1, where the original stays at
// 0. We drive both engines with the same inputs, registered and reset like the
// port registers of the engine control, and take two rules of that control:
// the first forward run after a reset starts with fd_first, and no backward run
// starts until the forward run has written store address 0. We assert that the
// LLR outputs agree in every cycle.
module mutant_10
  import sod_pkg::*;
(
  input logic                   clk,
  input logic                   rst_request,
  input logic [TABLE_BITS-1:0]  levels_in,
  input logic                   fw_valid_in,
  input logic                   fw_first_in,
  input logic [SAMPLE_BITS-1:0] fw_sample_in,
  input logic                   fd_valid_in,
  input logic                   fd_first_in,
  input logic                   fd_pre_valid_in,
  input logic [SAMPLE_BITS-1:0] fd_sample_in,
  input logic                   bw_valid_in,
  input logic                   bw_first_in,
  input logic [SAMPLE_BITS-1:0] bw_sample_in,
  input logic                   bd_valid_in,
  input logic                   bd_first_in,
  input logic                   bd_post_valid_in,
  input logic [SAMPLE_BITS-1:0] bd_sample_in
);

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

  // engine port registers of the control, and the tile's level copy
  logic [TABLE_BITS-1:0]  levels;
  logic                   fw_valid;
  logic                   fw_first;
  logic [SAMPLE_BITS-1:0] fw_sample;
  logic                   fd_valid;
  logic                   fd_first;
  logic                   fd_pre_valid;
  logic [SAMPLE_BITS-1:0] fd_sample;
  logic                   bw_valid;
  logic                   bw_first;
  logic [SAMPLE_BITS-1:0] bw_sample;
  logic                   bd_valid;
  logic                   bd_first;
  logic                   bd_post_valid;
  logic [SAMPLE_BITS-1:0] bd_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_valid <= 1'b0;
      fw_first <= 1'b0;
      fd_valid <= 1'b0;
      fd_first <= 1'b0;
      fd_pre_valid <= 1'b0;
      bw_valid <= 1'b0;
      bw_first <= 1'b0;
      bd_valid <= 1'b0;
      bd_first <= 1'b0;
      bd_post_valid <= 1'b0;
    end else begin
      fw_valid <= fw_valid_in;
      fw_first <= fw_first_in;
      fd_valid <= fd_valid_in;
      fd_first <= fd_first_in;
      fd_pre_valid <= fd_pre_valid_in;
      bw_valid <= bw_valid_in;
      bw_first <= bw_first_in;
      bd_valid <= bd_valid_in;
      bd_first <= bd_first_in;
      bd_post_valid <= bd_post_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    levels <= levels_in;
    fw_sample <= fw_sample_in;
    fd_sample <= fd_sample_in;
    bw_sample <= bw_sample_in;
    bd_sample <= bd_sample_in;
  end

  // Forward run since the reset: started at the edge after its fd_first, and
  // settled one edge later, once alpha[0] is in store address 0.
  logic started_q = 1'b0;
  logic settled_q = 1'b0;
  logic after_reset_q = 1'b1;

  always_ff @(posedge clk) begin
    after_reset_q <= rst;
    if (rst) begin
      started_q <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      if (fd_valid && fd_first) begin
        started_q <= 1'b1;
      end
      settled_q <= started_q;
    end
  end

  // rules of the engine control
  always_comb begin
    if (!started_q && fd_valid) begin
      assume (fd_first);
    end
    if (!settled_q) begin
      assume (!bd_valid);
    end
  end

  // both engines
  logic                  original_valid;
  logic [3:0]            original_position;
  logic [2*LLR_BITS-1:0] original_value;
  logic                  mutant_valid;
  logic [3:0]            mutant_position;
  logic [2*LLR_BITS-1:0] mutant_value;

  sod_engine original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .levels       (levels),
    .fw_valid     (fw_valid),
    .fw_first     (fw_first),
    .fw_sample    (fw_sample),
    .fd_valid     (fd_valid),
    .fd_first     (fd_first),
    .fd_pre_valid (fd_pre_valid),
    .fd_sample    (fd_sample),
    .bw_valid     (bw_valid),
    .bw_first     (bw_first),
    .bw_sample    (bw_sample),
    .bd_valid     (bd_valid),
    .bd_first     (bd_first),
    .bd_post_valid(bd_post_valid),
    .bd_sample    (bd_sample),
    .llr_valid    (original_valid),
    .llr_position (original_position),
    .llr_value    (original_value)
  );

  sod_engine_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .levels       (levels),
    .fw_valid     (fw_valid),
    .fw_first     (fw_first),
    .fw_sample    (fw_sample),
    .fd_valid     (fd_valid),
    .fd_first     (fd_first),
    .fd_pre_valid (fd_pre_valid),
    .fd_sample    (fd_sample),
    .bw_valid     (bw_valid),
    .bw_first     (bw_first),
    .bw_sample    (bw_sample),
    .bd_valid     (bd_valid),
    .bd_first     (bd_first),
    .bd_post_valid(bd_post_valid),
    .bd_sample    (bd_sample),
    .llr_valid    (mutant_valid),
    .llr_position (mutant_position),
    .llr_value    (mutant_value)
  );

  // outputs
  always_comb begin
    assert (original_valid == mutant_valid);
    assert (original_position == mutant_position);
    assert (original_value == mutant_value);
  end

  // Registers that the mutation leaves alone, compared at power-up and, as
  // invariants for the induction, in every cycle
  logic same_state;
  logic same_words;

  always_comb begin
    same_state = original.pre_valid == mutant.pre_valid
      && original.post_valid == mutant.post_valid
      && original.store_read_index == mutant.store_read_index
      && original.u_warm_forward.state == mutant.u_warm_forward.state
      && original.u_warm_forward.u_branch_metric.branch == mutant.u_warm_forward.u_branch_metric.branch
      && original.u_warm_forward.u_branch_metric.step_valid == mutant.u_warm_forward.u_branch_metric.step_valid
      && original.u_warm_forward.u_branch_metric.step_first == mutant.u_warm_forward.u_branch_metric.step_first
      && original.u_forward.state == mutant.u_forward.state
      && original.u_forward.u_branch_metric.branch == mutant.u_forward.u_branch_metric.branch
      && original.u_forward.u_branch_metric.step_valid == mutant.u_forward.u_branch_metric.step_valid
      && original.u_forward.u_branch_metric.step_first == mutant.u_forward.u_branch_metric.step_first
      && original.u_warm_backward.state == mutant.u_warm_backward.state
      && original.u_warm_backward.u_branch_metric.branch == mutant.u_warm_backward.u_branch_metric.branch
      && original.u_warm_backward.u_branch_metric.step_valid == mutant.u_warm_backward.u_branch_metric.step_valid
      && original.u_warm_backward.u_branch_metric.step_first == mutant.u_warm_backward.u_branch_metric.step_first
      && original.u_backward.state == mutant.u_backward.state
      && original.u_backward.u_branch_metric.branch == mutant.u_backward.u_branch_metric.branch
      && original.u_backward.u_branch_metric.step_valid == mutant.u_backward.u_branch_metric.step_valid
      && original.u_backward.u_branch_metric.step_first == mutant.u_backward.u_branch_metric.step_first
      && original.u_store.write_reversed == mutant.u_store.write_reversed
      && original.u_store.read_reversed == mutant.u_store.read_reversed
      && original.u_llr.sum == mutant.u_llr.sum
      && original.u_llr.sum_position == mutant.u_llr.sum_position
      && original.u_llr.minimum_q == mutant.u_llr.minimum_q
      && original.u_llr.llr_position == mutant.u_llr.llr_position
      && original.u_llr.sum_valid == mutant.u_llr.sum_valid
      && original.u_llr.llr_valid == mutant.u_llr.llr_valid;
    same_words = 1'b1;
    for (int address = 1; address < SUB_BLOCK; address++) begin
      same_words &= original.u_store.word[address] == mutant.u_store.word[address];
    end
  end

  always_comb begin
    if (power_up) begin
      assume (same_state && same_words);
      assume (original.forward_tail == mutant.forward_tail);
      assume (original.store_write_index == mutant.store_write_index);
      assume (original.u_store.word[0] == mutant.u_store.word[0]);
    end
  end

  // The mutant's own registers differ only between a reset and the first
  // forward run: its tail flag in the reset and the cycle after it, its write
  // index until fd_first, and store address 0 until the run writes it. The
  // first cycle is left out, since the power-up state has not been reset yet.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (same_state && same_words);
    if (!power_up) begin
      if (!after_reset_q) begin
        assert (original.forward_tail == mutant.forward_tail);
      end
      if (started_q) begin
        assert (original.store_write_index == mutant.store_write_index);
      end else begin
        assert (original.store_write_index == 4'd0);
        assert (mutant.store_write_index <= 4'd1);
        assert (!original.u_store.write_reversed);
        assert (!original.forward_valid && !original.forward_tail);
        if (mutant.forward_tail) begin
          assert (mutant.store_write_index == 4'd0);
        end
      end
      if (after_reset_q) begin
        assert (!started_q);
      end
      if (started_q && !settled_q) begin
        assert (original.forward_valid && original.store_write_index == 4'd0);
        assert (!original.u_store.write_reversed);
      end
      if (settled_q) begin
        assert (original.u_store.word[0] == mutant.u_store.word[0]);
        assert (started_q);
      end else begin
        assert (!original.backward_valid);
      end
    end
  end
`endif

`ifdef COVER
  // write index and store address 0 apart
  always_comb begin
    cover (!rst && original.store_write_index != mutant.store_write_index);
    cover (!rst && original.u_store.word[0] != mutant.u_store.word[0]);
  end
`endif

endmodule
