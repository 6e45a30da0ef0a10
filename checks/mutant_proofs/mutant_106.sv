// Mutant 106: the command crossing voids the acknowledge in every cycle of a
// clk reset but the first, where the original voids it in the first cycle only
//
// The original and the mutated crossing run side by side on two free-running
// clocks. The register port, the reset synchronizers and the level table are
// the array's and are driven by the original crossing, which is sound as
// long as both crossings agree, and that is what we assert. Between two edges
// of cfg_clk, rising or falling, clk makes 4 or 5 edges, which covers 0.952 ns
// against 4.0 ns in any phase. Each reset input is low for at least 25 clk
// edges (12 ns), and both are low at power-up.
module mutant_106
  import sod_pkg::*;
#(
  parameter int CLK_EDGES_MAX = 5
) (
  input logic                 step,
  input logic                 cfg_step,
  input logic                 rst_n,
  input logic                 cfg_rst_n,
  input logic                 reg_req_in,
  input logic                 reg_we_in,
  input logic [ADDR_BITS-1:0] reg_addr_in,
  input logic [DATA_BITS-1:0] reg_wdata_in,
  input logic                 window_running_in,
  input logic                 window_done_in
);

  // Clocks: each solver step moves one of them. The flops on step become
  // flops of the solver's own step (formalff -clk2ff), so they count steps.
  logic       clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [2:0] clk_edges_q;

  always_ff @(posedge step) begin
    if (cfg_step) begin
      cfg_clk <= !cfg_clk;
      clk_edges_q <= '0;
    end else begin
      clk <= !clk;
      clk_edges_q <= clk_edges_q + 1'b1;
    end
  end

  always_comb begin
    assume (clk_edges_q <= 3'(CLK_EDGES_MAX));
    if (cfg_step) begin
      assume (clk_edges_q >= 3'd4);
    end
    if (clk_edges_q == 3'(CLK_EDGES_MAX)) begin
      assume (cfg_step);
    end
  end

  // Reset lengths in clk edges. A count of 0 means the input was high at the
  // last step, and 26 means it has been low for 25 edges or more.
  logic [4:0] rst_low_q = '0;
  logic [4:0] cfg_rst_low_q = '0;
  logic       power_up_q = 1'b1;

  always_ff @(posedge step) begin
    power_up_q <= 1'b0;
    if (rst_n) begin
      rst_low_q <= '0;
    end else if (rst_low_q == '0 || (!cfg_step && rst_low_q != 5'd26)) begin
      rst_low_q <= rst_low_q + 1'b1;
    end
    if (cfg_rst_n) begin
      cfg_rst_low_q <= '0;
    end else if (cfg_rst_low_q == '0 || (!cfg_step && cfg_rst_low_q != 5'd26)) begin
      cfg_rst_low_q <= cfg_rst_low_q + 1'b1;
    end
  end

  always_comb begin
    if (power_up_q) begin
      assume (!rst_n && !cfg_rst_n);
    end
    if (rst_low_q != '0 && rst_low_q != 5'd26) begin
      assume (!rst_n);
    end
    if (cfg_rst_low_q != '0 && cfg_rst_low_q != 5'd26) begin
      assume (!cfg_rst_n);
    end
  end

  // resets
  logic clk_rst;
  logic cfg_rst;
  logic clk_reset_status;

  sod_reset_sync u_reset_sync (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .tile_rst        (),
    .clk_rst         (clk_rst),
    .cfg_rst         (cfg_rst),
    .clk_reset_status(clk_reset_status)
  );

  // register port master: four-phase, fields held while the request waits
  logic                 reg_req;
  logic                 reg_we;
  logic [ADDR_BITS-1:0] reg_addr;
  logic [DATA_BITS-1:0] reg_wdata;
  logic                 reg_ack;
  logic                 window_running;
  logic                 window_done;

  always_ff @(posedge cfg_clk) begin
    reg_req <= reg_req_in;
    reg_we <= reg_we_in;
    reg_addr <= reg_addr_in;
    reg_wdata <= reg_wdata_in;
    window_running <= window_running_in;
    window_done <= window_done_in;
  end

  always_comb begin
    if (!cfg_rst) begin
      if (reg_req && !reg_ack) begin
        assume (reg_req_in && reg_we_in == reg_we && reg_addr_in == reg_addr && reg_wdata_in == reg_wdata);
      end
      if (!reg_req && reg_ack) begin
        assume (!reg_req_in);
      end
    end
  end

  // crossing outputs
  logic                   original_idle;
  logic                   original_done;
  logic                   original_relaunch_start;
  logic                   original_commit_fire;
  logic                   original_start_fire;
  logic [TABLE_BITS-1:0]  original_table;
  logic [WINDOW_BITS-1:0] original_length;
  logic                   mutant_idle;
  logic                   mutant_done;
  logic                   mutant_relaunch_start;
  logic                   mutant_commit_fire;
  logic                   mutant_start_fire;
  logic [TABLE_BITS-1:0]  mutant_table;
  logic [WINDOW_BITS-1:0] mutant_length;

  // the array around the original crossing
  logic                   launch;
  logic                   launch_commit;
  logic                   launch_start;
  logic [TABLE_BITS-1:0]  shadow_table;
  logic [WINDOW_BITS-1:0] window_length;
  logic                   default_in_use;
  logic                   update_busy;

  sod_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (),
    .clk_reset_status(clk_reset_status),
    .default_in_use  (default_in_use),
    .window_running  (window_running),
    .window_done     (window_done),
    .bin_counts      ('0),
    .launch          (launch),
    .launch_commit   (launch_commit),
    .launch_start    (launch_start),
    .shadow_table    (shadow_table),
    .window_length   (window_length),
    .crossing_idle   (original_idle),
    .command_done    (original_done),
    .relaunch_start  (original_relaunch_start)
  );

  sod_level_table u_level_table (
    .clk           (clk),
    .rst           (clk_rst),
    .scan_en       (1'b0),
    .commit_fire   (original_commit_fire),
    .transfer_table(original_table),
    .level_write   (),
    .level_index   (),
    .level_value   (),
    .update_busy   (update_busy),
    .default_in_use(default_in_use)
  );

  // both crossings
  sod_command_crossing original (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .scan_en         (1'b0),
    .launch          (launch),
    .launch_commit   (launch_commit),
    .launch_start    (launch_start),
    .shadow_table    (shadow_table),
    .window_length   (window_length),
    .clk_reset_status(clk_reset_status),
    .crossing_idle   (original_idle),
    .command_done    (original_done),
    .relaunch_start  (original_relaunch_start),
    .clk             (clk),
    .clk_rst         (clk_rst),
    .update_busy     (update_busy),
    .commit_fire     (original_commit_fire),
    .start_fire      (original_start_fire),
    .transfer_table  (original_table),
    .transfer_length (original_length)
  );

  sod_command_crossing_mutant mutant (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .scan_en         (1'b0),
    .launch          (launch),
    .launch_commit   (launch_commit),
    .launch_start    (launch_start),
    .shadow_table    (shadow_table),
    .window_length   (window_length),
    .clk_reset_status(clk_reset_status),
    .crossing_idle   (mutant_idle),
    .command_done    (mutant_done),
    .relaunch_start  (mutant_relaunch_start),
    .clk             (clk),
    .clk_rst         (clk_rst),
    .update_busy     (update_busy),
    .commit_fire     (mutant_commit_fire),
    .start_fire      (mutant_start_fire),
    .transfer_table  (mutant_table),
    .transfer_length (mutant_length)
  );

  // outputs
  always_comb begin
    assert (original_idle == mutant_idle);
    assert (original_done == mutant_done);
    assert (original_relaunch_start == mutant_relaunch_start);
    assert (original_commit_fire == mutant_commit_fire);
    assert (original_start_fire == mutant_start_fire);
    assert (original_table == mutant_table);
    assert (original_length == mutant_length);
  end

  // registers other than the void flag
  logic same_state;

  always_comb begin
    same_state = original.command_commit_q == mutant.command_commit_q
      && original.command_start_q == mutant.command_start_q
      && original.command_request_q == mutant.command_request_q
      && original.clk_reset_seen_q == mutant.clk_reset_seen_q
      && original.done_recent_q == mutant.done_recent_q
      && original.transfer_table_q == mutant.transfer_table_q
      && original.transfer_length_q == mutant.transfer_length_q
      && original.u_request_sync.stage1_q == mutant.u_request_sync.stage1_q
      && original.u_request_sync.stage2_q == mutant.u_request_sync.stage2_q
      && original.request_seen_q == mutant.request_seen_q
      && original.command_acknowledge_q == mutant.command_acknowledge_q
      && original.u_acknowledge_sync.stage1_q == mutant.u_acknowledge_sync.stage1_q
      && original.u_acknowledge_sync.stage2_q == mutant.u_acknowledge_sync.stage2_q;
  end

  // The proof starts from the reset state of both domains: every register
  // with a reset holds its reset value, the reset synchronizers show the
  // reset, and the registers without one hold the same values in both copies.
  always_comb begin
    if (power_up_q) begin
      assume (u_reset_sync.u_clk_reset_sync.stage1_q == 1'b0 && u_reset_sync.u_clk_reset_sync.stage2_q == 1'b0);
      assume (u_reset_sync.tile_reset_q && u_reset_sync.top_reset_stage_q && u_reset_sync.top_reset_q);
      assume (u_reset_sync.u_cfg_reset_sync.stage1_q == 1'b0 && u_reset_sync.u_cfg_reset_sync.stage2_q == 1'b0);
      assume (u_reset_sync.u_clk_reset_status_sync.stage1_q == 1'b0);
      assume (u_reset_sync.u_clk_reset_status_sync.stage2_q == 1'b0);
      assume (!u_reg_port.request_q && !u_reg_port.acknowledge_q && !u_reg_port.command_wait_q);
      assume (!u_reg_port.start_pending_q && !u_reg_port.window_armed_q && !u_reg_port.bin_ready_q);
      assume (!u_level_table.update_active_q && !u_level_table.level_write_q);
      assume (!original.command_request_q && !original.clk_reset_seen_q && !original.acknowledge_void_q);
      assume (original.done_recent_q == 2'b00 && !original.request_seen_q && !original.command_acknowledge_q);
      assume (same_state);
      assume (!mutant.acknowledge_void_q);
    end
  end

`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (same_state);
  end
`endif

endmodule
