// Four-phase command crossing from cfg_clk to clk
//
// A launch loads the command bits and the transfer copies and raises the
// request until the acknowledge returns. The clk side fires the command once on
// the rising edge of its synchronized request and raises the acknowledge one
// cycle later, after every register the command touches has settled. The
// copies need no synchronizer because the clk side reads them only in the fire
// cycle, and a clk reset while the request is high fires the command again.
// A commit's acknowledge also waits until the level-table update has ended.
module sod_command_crossing
  import sod_pkg::*;
(
  // cfg_clk side
  input  logic                   cfg_clk,
  input  logic                   cfg_rst,
  input  logic                   scan_en,
  input  logic                   launch,
  input  logic                   launch_commit,
  input  logic                   launch_start,
  input  logic [TABLE_BITS-1:0]  shadow_table,
  input  logic [WINDOW_BITS-1:0] window_length,
  input  logic                   clk_reset_status,
  output logic                   crossing_idle,
  output logic                   command_done,
  output logic                   relaunch_start,

  // clk side
  input  logic                   clk,
  input  logic                   clk_rst,
  input  logic                   update_busy,
  output logic                   commit_fire,
  output logic                   start_fire,
  output logic [TABLE_BITS-1:0]  transfer_table,
  output logic [WINDOW_BITS-1:0] transfer_length
);

  // cfg_clk request
  logic command_commit_q;
  logic command_start_q;
  logic command_request_q;
  logic acknowledge_synced;
  logic acknowledge_void_q;
  logic relaunch;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      command_request_q <= 1'b0;
    end else if (launch || relaunch) begin
      command_request_q <= 1'b1;
    end else if (command_done) begin
      command_request_q <= 1'b0;
    end
  end

  // When a clk reset first shows while the request is high, an acknowledge
  // already on its way may belong to a command that the reset undid. We ignore
  // the acknowledge until it has been low once, which the reset guarantees,
  // and then take the one that follows the reset.
  logic clk_reset_seen_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clk_reset_seen_q <= 1'b0;
      acknowledge_void_q <= 1'b0;
    end else begin
      clk_reset_seen_q <= clk_reset_status;
      if (clk_reset_status && !clk_reset_seen_q && (command_request_q || relaunch)) begin
        acknowledge_void_q <= 1'b1;
      end else if (!acknowledge_synced) begin
        acknowledge_void_q <= 1'b0;
      end
    end
  end

  assign crossing_idle = !command_request_q && !acknowledge_synced;

  // The done also waits for one cycle without the clk reset, which covers an
  // acknowledge that reaches us late because its synchronizer went metastable.
  assign command_done = command_request_q && acknowledge_synced && !acknowledge_void_q
                        && !clk_reset_status && !clk_reset_seen_q;

  // The synchronizer shows a clk reset in the two cycles after the done only if
  // rst_n fell before the register port raised its acknowledge, so the command
  // was still pending at the reset. We raise the request again with the held
  // command and copies, and the clk side carries it out after its reset.
  logic [1:0] done_recent_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      done_recent_q <= '0;
    end else begin
      done_recent_q <= {done_recent_q[0], command_done};
    end
  end

  assign relaunch = |done_recent_q && clk_reset_status && !command_request_q;
  assign relaunch_start = relaunch && command_start_q;

  // command bits, held while the request is high
  logic command_clk;

  sod_clock_gate u_command_gate (
    .clk        (cfg_clk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_commit_q <= launch_commit;
    command_start_q <= launch_start;
  end

  // transfer copies
  logic                   table_copy_clk;
  logic                   length_copy_clk;
  logic [TABLE_BITS-1:0]  transfer_table_q;
  logic [WINDOW_BITS-1:0] transfer_length_q;

  sod_clock_gate u_table_copy_gate (
    .clk        (cfg_clk),
    .enable     (launch && launch_commit),
    .test_enable(scan_en),
    .gated_clk  (table_copy_clk)
  );

  always_ff @(posedge table_copy_clk) begin
    transfer_table_q <= shadow_table;
  end

  sod_clock_gate u_length_copy_gate (
    .clk        (cfg_clk),
    .enable     (launch && launch_start),
    .test_enable(scan_en),
    .gated_clk  (length_copy_clk)
  );

  always_ff @(posedge length_copy_clk) begin
    transfer_length_q <= window_length;
  end

  // clk request and acknowledge
  logic request_synced;
  logic request_seen_q;
  logic command_acknowledge_q;
  logic command_fire;

  sod_sync u_request_sync (
    .clk(clk),
    .d  (command_request_q),
    .q  (request_synced)
  );

  // Both flops are held low in reset, so a request that is still high when
  // the reset ends fires once more.
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      request_seen_q <= 1'b0;
      command_acknowledge_q <= 1'b0;
    end else begin
      request_seen_q <= request_synced;
      command_acknowledge_q <= request_synced && request_seen_q && !update_busy;
    end
  end

  assign command_fire = request_synced && !request_seen_q && !clk_rst;

  assign commit_fire = command_fire && command_commit_q;
  assign start_fire = command_fire && command_start_q;
  assign transfer_table = transfer_table_q;
  assign transfer_length = transfer_length_q;

  // acknowledge back to cfg_clk
  sod_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .d  (command_acknowledge_q),
    .q  (acknowledge_synced)
  );

endmodule
