// Register port on cfg_clk
//
// A request is registered on arrival and answered one edge later, except for a
// control write with a command, which waits for the command crossing's
// acknowledge. New requests wait while the crossing is busy. The bin-read
// qualifier is cleared by a window start and set by that window's done flag,
// which we only trust once the start has been acknowledged.
module sod_reg_port
  import sod_pkg::*;
(
  input  logic                           cfg_clk,
  input  logic                           cfg_rst,
  input  logic                           scan_en,

  // register port
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [ADDR_BITS-1:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_BITS-1:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           reg_ack,
  output logic [DATA_BITS-1:0]           reg_rdata,

  // status from the clk domain
  input  logic                           clk_reset_status,
  input  logic                           default_in_use,
  input  logic                           window_running,
  input  logic                           window_done,
  input  logic [BINS-1:0][DATA_BITS-1:0] bin_counts,

  // command crossing
  output logic                           launch,
  output logic                           launch_commit,
  output logic                           launch_start,
  output logic [TABLE_BITS-1:0]          shadow_table,
  output logic [WINDOW_BITS-1:0]         window_length,
  input  logic                           crossing_idle,
  input  logic                           command_done,
  input  logic                           relaunch_start
);

  // handshake
  logic request_q;
  logic acknowledge_q;
  logic command_wait_q;
  logic accept;
  logic command_write;
  logic access;

  assign accept = request_q && !acknowledge_q && !command_wait_q && crossing_idle;
  assign command_write = reg_we && reg_addr == ADDR_CONTROL && reg_wdata[1:0] != 2'b00;
  assign launch = accept && command_write;
  assign access = accept && !command_write;
  assign launch_commit = reg_wdata[0];
  assign launch_start = reg_wdata[1];

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_q <= 1'b0;
      acknowledge_q <= 1'b0;
      command_wait_q <= 1'b0;
    end else begin
      request_q <= reg_req;
      if (access || (command_wait_q && command_done)) begin
        acknowledge_q <= 1'b1;
      end else if (!request_q) begin
        acknowledge_q <= 1'b0;
      end
      if (launch) begin
        command_wait_q <= 1'b1;
      end else if (command_done) begin
        command_wait_q <= 1'b0;
      end
    end
  end

  // address decode
  logic level_write;
  logic length_write;
  logic is_level;
  logic is_bin;

  assign is_level = reg_addr[ADDR_BITS-1:4] == ADDR_LEVEL_BASE[ADDR_BITS-1:4];
  assign is_bin = reg_addr[ADDR_BITS-1:5] == ADDR_BIN_BASE[ADDR_BITS-1:5];
  assign level_write = access && reg_we && is_level;
  assign length_write = access && reg_we && reg_addr == ADDR_WINDOW_LENGTH;

  // level-table shadow
  logic                                  shadow_clk;
  logic [LEVELS-1:0][LEVEL_BITS-1:0]     shadow_q;

  sod_clock_gate u_shadow_gate (
    .clk        (cfg_clk),
    .enable     (cfg_rst || level_write),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (cfg_rst) begin
      shadow_q <= default_table();
    end else begin
      shadow_q[reg_addr[3:0]] <= reg_wdata[LEVEL_BITS-1:0];
    end
  end

  assign shadow_table = shadow_q;

  // window length
  logic                   length_clk;
  logic [WINDOW_BITS-1:0] window_length_q;

  sod_clock_gate u_length_gate (
    .clk        (cfg_clk),
    .enable     (cfg_rst || length_write),
    .test_enable(scan_en),
    .gated_clk  (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (cfg_rst) begin
      window_length_q <= '0;
    end else begin
      window_length_q <= reg_wdata[WINDOW_BITS-1:0];
    end
  end

  assign window_length = window_length_q;

  // status synchronizers
  logic default_synced;
  logic running_synced;
  logic done_synced;

  sod_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(cfg_clk),
    .d  ({window_running, default_in_use}),
    .q  ({running_synced, default_synced})
  );

  sod_sync u_done_sync (
    .clk(cfg_clk),
    .d  (window_done),
    .q  (done_synced)
  );

  // bin-read qualifier
  logic start_pending_q;
  logic window_armed_q;
  logic bin_ready_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      start_pending_q <= 1'b0;
      window_armed_q <= 1'b0;
      bin_ready_q <= 1'b0;
    end else if ((launch && launch_start) || relaunch_start) begin
      start_pending_q <= 1'b1;
      window_armed_q <= 1'b0;
      bin_ready_q <= 1'b0;
    end else if (command_done && start_pending_q) begin
      start_pending_q <= 1'b0;
      window_armed_q <= 1'b1;
    end else if (window_armed_q && done_synced) begin
      window_armed_q <= 1'b0;
      bin_ready_q <= 1'b1;
    end
  end

  // read mux
  logic [DATA_BITS-1:0] read_data;

  always_comb begin
    read_data = '0;
    if (reg_addr == ADDR_ID) begin
      read_data = ID_VALUE;
    end
    if (reg_addr == ADDR_STATUS) begin
      read_data[3:0] = {clk_reset_status, bin_ready_q, running_synced, default_synced};
    end
    if (reg_addr == ADDR_WINDOW_LENGTH) begin
      read_data[WINDOW_BITS-1:0] = window_length_q;
    end
    if (is_level) begin
      read_data[LEVEL_BITS-1:0] = shadow_q[reg_addr[3:0]];
    end
    if (is_bin && bin_ready_q) begin
      read_data = bin_counts[reg_addr[4:0]];
    end
  end

  // read data, zero on writes and while the acknowledge is low
  logic                 read_clk;
  logic [DATA_BITS-1:0] read_data_q;

  sod_clock_gate u_read_gate (
    .clk        (cfg_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= reg_we ? '0 : read_data;
  end

  assign reg_ack = acknowledge_q;
  assign reg_rdata = read_data_q & {DATA_BITS{acknowledge_q}};

endmodule
