// One decoding engine of the tile
//
// The forward warm-up and forward units build alpha[0] to alpha[15] of one
// sub-block into the store. The backward warm-up and backward units then run
// from the sub-block end down to symbol 0, and in each backward step the LLR
// unit combines alpha from the store with the backward unit's branch metrics
// and beta. Each unit is busy for under 16 cycles of a job, so jobs can start
// every 16 cycles.
module sod_engine
  import sod_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [TABLE_BITS-1:0]  levels,
  input  logic                   fw_valid,
  input  logic                   fw_first,
  input  logic [SAMPLE_BITS-1:0] fw_sample,
  input  logic                   fd_valid,
  input  logic                   fd_first,
  input  logic                   fd_pre_valid,
  input  logic [SAMPLE_BITS-1:0] fd_sample,
  input  logic                   bw_valid,
  input  logic                   bw_first,
  input  logic [SAMPLE_BITS-1:0] bw_sample,
  input  logic                   bd_valid,
  input  logic                   bd_first,
  input  logic                   bd_post_valid,
  input  logic [SAMPLE_BITS-1:0] bd_sample,
  output logic                   llr_valid,
  output logic [3:0]             llr_position,
  output logic [2*LLR_BITS-1:0]  llr_value
);

  localparam int METRICS = STATES * METRIC_BITS;
  localparam int BRANCHES = LEVELS * BRANCH_BITS;

  logic pre_valid;
  logic post_valid;
  logic [METRICS-1:0] forward_start;
  logic [METRICS-1:0] backward_start;
  logic [METRICS-1:0] warm_forward_state;
  logic [METRICS-1:0] warm_backward_state;

  logic forward_valid;
  logic forward_tail;
  logic [METRICS-1:0] forward_current;
  logic backward_valid;
  logic [BRANCHES-1:0] backward_branch;
  logic [METRICS-1:0] backward_current;

  logic store_write_valid;
  logic [3:0] store_write_index;
  logic [3:0] store_read_index;
  logic [METRICS-1:0] store_read_metric;

  // neighbour flags, taken with the first sample
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      if (fd_valid && fd_first) begin
        pre_valid <= fd_pre_valid;
      end
      if (bd_valid && bd_first) begin
        post_valid <= bd_post_valid;
      end
    end
  end

  assign forward_start = pre_valid ? warm_forward_state : '0;
  assign backward_start = post_valid ? warm_backward_state : '0;

  // forward warm-up
  sod_recursion #(
    .BACKWARD(1'b0),
    .WARM_UP (1'b1)
  ) u_warm_forward (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .levels      (levels),
    .sample_valid(fw_valid),
    .sample_first(fw_first),
    .sample      (fw_sample),
    .start       ('0),
    .step_valid  (),
    .step_first  (),
    .branch      (),
    .current     (),
    .state       (warm_forward_state)
  );

  // forward
  sod_recursion #(
    .BACKWARD(1'b0),
    .WARM_UP (1'b0)
  ) u_forward (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .levels      (levels),
    .sample_valid(fd_valid),
    .sample_first(fd_first),
    .sample      (fd_sample),
    .start       (forward_start),
    .step_valid  (forward_valid),
    .step_first  (),
    .branch      (),
    .current     (forward_current),
    .state       ()
  );

  // backward warm-up
  sod_recursion #(
    .BACKWARD(1'b1),
    .WARM_UP (1'b1)
  ) u_warm_backward (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .levels      (levels),
    .sample_valid(bw_valid),
    .sample_first(bw_first),
    .sample      (bw_sample),
    .start       ('0),
    .step_valid  (),
    .step_first  (),
    .branch      (),
    .current     (),
    .state       (warm_backward_state)
  );

  // backward
  sod_recursion #(
    .BACKWARD(1'b1),
    .WARM_UP (1'b0)
  ) u_backward (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .levels      (levels),
    .sample_valid(bd_valid),
    .sample_first(bd_first),
    .sample      (bd_sample),
    .start       (backward_start),
    .step_valid  (backward_valid),
    .step_first  (),
    .branch      (backward_branch),
    .current     (backward_current),
    .state       ()
  );

  // Alpha[j] is the metric entering forward step j. The last, alpha[15], is
  // written from the register in the cycle after the last step. Both store
  // indexes are registered from the sample valids to keep the read path short.
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_tail <= 1'b0;
      store_write_index <= '0;
      store_read_index <= '0;
    end else begin
      forward_tail <= forward_valid;
      if (fd_valid && fd_first) begin
        store_write_index <= 4'd0;
      end else if (store_write_valid) begin
        store_write_index <= store_write_index + 4'd1;
      end
      if (bd_valid) begin
        store_read_index <= bd_first ? 4'd15 : store_read_index - 4'd1;
      end
    end
  end

  assign store_write_valid = forward_valid || forward_tail;

  sod_metric_store u_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (store_write_valid),
    .write_index (store_write_index),
    .write_metric(forward_current),
    .read_valid  (backward_valid),
    .read_index  (store_read_index),
    .read_metric (store_read_metric)
  );

  // LLRs of symbol 15 down to 0
  sod_llr_unit u_llr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .valid       (backward_valid),
    .position    (store_read_index),
    .alpha       (store_read_metric),
    .branch      (backward_branch),
    .beta        (backward_current),
    .llr_valid   (llr_valid),
    .llr_position(llr_position),
    .llr_value   (llr_value)
  );

endmodule
