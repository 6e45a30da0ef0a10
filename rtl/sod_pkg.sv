// Gladex-SOD shared parameters
package sod_pkg;

  // sizing parameter: engines per tile (2 planned, 1 accepted)
  localparam int ENGINES = 2;

  // stream format
  localparam int SYMBOLS = 32;
  localparam int SAMPLE_BITS = 6;
  localparam int LLR_BITS = 6;
  localparam int WORD_BITS = SYMBOLS * SAMPLE_BITS;
  localparam int LLR_WORD_BITS = SYMBOLS * 2 * LLR_BITS;

  // trellis
  localparam int STATES = 4;
  localparam int LEVELS = 16;
  localparam int LEVEL_BITS = 6;
  localparam int TABLE_BITS = LEVELS * LEVEL_BITS;
  localparam int LEVEL_INDEX_BITS = 4;
  localparam int BRANCH_BITS = 6;
  localparam int METRIC_BITS = 8;
  localparam int SUB_BLOCK = 16;
  localparam int OVERLAP = 12;
  localparam int WINDOW = OVERLAP + SUB_BLOCK + OVERLAP;

  // array and schedule
  localparam int TILES = 16;
  localparam int TAG_BITS = 4;
  localparam int SLOTS = 3;
  localparam int HEAD_WINDOW = 9;
  localparam int INSERT_DELAY = 48 + SUB_BLOCK * (2 - ENGINES);
  localparam int LATENCY = 18 + INSERT_DELAY;

  // scan
  localparam int TILE_CHAINS = 16;
  localparam int TOP_CHAINS = TILE_CHAINS + 2;

  // register map
  localparam int ADDR_BITS = 10;
  localparam int DATA_BITS = 32;
  localparam int WINDOW_BITS = 24;
  localparam int BINS = 32;
  localparam logic [ADDR_BITS-1:0] ADDR_ID = 10'h000;
  localparam logic [ADDR_BITS-1:0] ADDR_STATUS = 10'h001;
  localparam logic [ADDR_BITS-1:0] ADDR_CONTROL = 10'h002;
  localparam logic [ADDR_BITS-1:0] ADDR_WINDOW_LENGTH = 10'h003;
  localparam logic [ADDR_BITS-1:0] ADDR_LEVEL_BASE = 10'h010;
  localparam logic [ADDR_BITS-1:0] ADDR_BIN_BASE = 10'h020;
  localparam logic [DATA_BITS-1:0] ID_VALUE = {24'h534F44, 4'd1, 4'(ENGINES)};

  // default levels: main tap 6, post-cursor 3 on the alphabet -3, -1, 1, 3
  function automatic logic [TABLE_BITS-1:0] default_table();
    logic [TABLE_BITS-1:0] table_bits;
    int amplitude [4] = '{-3, -1, 1, 3};
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        table_bits[(4*s+p)*LEVEL_BITS +: LEVEL_BITS] = LEVEL_BITS'(6 * amplitude[s] + 3 * amplitude[p]);
      end
    end
    return table_bits;
  endfunction

endpackage
