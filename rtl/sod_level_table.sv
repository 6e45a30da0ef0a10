// Level table in use and its update to the tiles' copies
//
// The table in use loads at each commit and resets to the default. After a
// commit the update counter walks the 16 entries, one a cycle, onto a
// registered bus that every tile reads. The command crossing holds the
// commit's acknowledge while the counter or the bus register is busy.
module sod_level_table
  import sod_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        commit_fire,
  input  logic [TABLE_BITS-1:0]       transfer_table,
  output logic                        level_write,
  output logic [LEVEL_INDEX_BITS-1:0] level_index,
  output logic [LEVEL_BITS-1:0]       level_value,
  output logic                        update_busy,
  output logic                        default_in_use
);

  // table in use
  logic                  table_clk;
  logic [TABLE_BITS-1:0] table_q;

  sod_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (rst || commit_fire),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_q <= default_table();
    end else begin
      table_q <= transfer_table;
    end
  end


  // update counter
  // A commit restarts the walk at entry 0, so the tiles always end on the
  // table loaded last.
  logic                        update_active_q;
  logic [LEVEL_INDEX_BITS-1:0] update_index_q;
  logic                        last_entry;

  assign last_entry = update_index_q == LEVEL_INDEX_BITS'(LEVELS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_active_q <= 1'b0;
    end else if (commit_fire) begin
      update_active_q <= 1'b1;
    end else if (last_entry) begin
      update_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || commit_fire) begin
      update_index_q <= '0;
    end else if (update_active_q) begin
      update_index_q <= update_index_q + 1'b1;
    end
  end

  // update bus to the tiles
  logic                        level_write_q;
  logic                        bus_clk;
  logic [LEVEL_INDEX_BITS-1:0] level_index_q;
  logic [LEVEL_BITS-1:0]       level_value_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_write_q <= 1'b0;
    end else begin
      level_write_q <= update_active_q;
    end
  end

  sod_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (update_active_q),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    level_index_q <= update_index_q;
    level_value_q <= table_q[update_index_q * LEVEL_BITS +: LEVEL_BITS];
  end

  // default flag, cleared once the last entry of an update is on the bus
  logic default_table_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      default_table_q <= 1'b1;
    end else if (level_write_q && !update_active_q) begin
      default_table_q <= 1'b0;
    end
  end

  assign level_write = level_write_q;
  assign level_index = level_index_q;
  assign level_value = level_value_q;
  assign update_busy = update_active_q || level_write_q;
  assign default_in_use = default_table_q;

endmodule
