// Job schedule and sample selects of the engines
//
// A slot load starts a one-hot token in that slot's shift chain. The token
// walks through the forward warm-up, forward, backward warm-up and backward
// positions, so each stream reads one symbol of one slot per cycle through a
// flat AND-OR of token and symbol. With one engine the upper half runs 16
// cycles behind the lower half on its own token chain.
module sod_engine_control
  import sod_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic [WORD_BITS-1:0]                      smp_data,
  input  logic [OVERLAP*SAMPLE_BITS-1:0]            tail_data,
  input  logic                                      tail_valid,
  input  logic [SLOTS-1:0]                          slot_load,
  input  logic [SLOTS-1:0][OVERLAP*SAMPLE_BITS-1:0] slot_tail,
  input  logic [SLOTS-1:0][WORD_BITS-1:0]           slot_own,
  input  logic [SLOTS-1:0][OVERLAP*SAMPLE_BITS-1:0] slot_head,
  input  logic [SLOTS-1:0]                          slot_tail_valid,
  input  logic [SLOTS-1:0]                          slot_head_valid,
  output logic [ENGINES-1:0]                        fw_valid,
  output logic [ENGINES-1:0]                        fw_first,
  output logic [ENGINES-1:0][SAMPLE_BITS-1:0]       fw_sample,
  output logic [ENGINES-1:0]                        fd_valid,
  output logic [ENGINES-1:0]                        fd_first,
  output logic [ENGINES-1:0]                        fd_pre_valid,
  output logic [ENGINES-1:0][SAMPLE_BITS-1:0]       fd_sample,
  output logic [ENGINES-1:0]                        bw_valid,
  output logic [ENGINES-1:0]                        bw_first,
  output logic [ENGINES-1:0][SAMPLE_BITS-1:0]       bw_sample,
  output logic [ENGINES-1:0]                        bd_valid,
  output logic [ENGINES-1:0]                        bd_first,
  output logic [ENGINES-1:0]                        bd_post_valid,
  output logic [ENGINES-1:0][SAMPLE_BITS-1:0]       bd_sample,
  output logic [ENGINES-1:0]                        llr_half,
  output logic                                      insert
);

  localparam int HALVES = SYMBOLS / SUB_BLOCK;
  localparam int LAST_HALF = HALVES - 1;
  localparam int SLOT_BITS = (OVERLAP + SYMBOLS + OVERLAP) * SAMPLE_BITS;

  // token positions of one half
  localparam int FW_STEPS = OVERLAP;
  localparam int FD_STEPS = SUB_BLOCK - 1;
  localparam int BW_STEPS = OVERLAP;
  localparam int BD_STEPS = SUB_BLOCK;
  localparam int BW_TAP = SUB_BLOCK - OVERLAP - 1;

  // window symbol read by each stream position
  localparam int FD_BASE = OVERLAP;
  localparam int BW_BASE = WINDOW - 1;
  localparam int BD_BASE = OVERLAP + SUB_BLOCK - 1;

  // The last backward read of a word is in cycle c + LAST_READ. The insert
  // pulse is delayed from it so the LLR chain loads the buffer at edge
  // c + INSERT_DELAY, and the engine shows an LLR 3 cycles after its
  // backward sample.
  localparam int LAST_READ = OVERLAP + SUB_BLOCK + BD_STEPS - 1 + SUB_BLOCK * (HALVES - ENGINES);
  localparam int INSERT_LAG = INSERT_DELAY - 1 - LAST_READ;
  localparam int LLR_LAG = 3;

  logic [SLOTS-1:0][SLOT_BITS-1:0] slot_word;
  logic [SLOT_BITS-1:0] incoming_word;

  logic [HALVES-1:0][SLOTS-1:0] token_start;
  logic [HALVES-1:0][SLOTS-1:0][FW_STEPS-1:0] fw_token;
  logic [HALVES-1:0][SLOTS-1:0][FD_STEPS-1:0] fd_token;
  logic [HALVES-1:0][SLOTS-1:0][BW_STEPS-1:0] bw_token;
  logic [HALVES-1:0][SLOTS-1:0][BD_STEPS-1:0] bd_token;

  logic select_clk;
  logic select_active;
  logic [ENGINES-1:0] fw_valid_next;
  logic [ENGINES-1:0] fw_first_next;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] fw_sample_next;
  logic [ENGINES-1:0] fd_valid_next;
  logic [ENGINES-1:0] fd_first_next;
  logic [ENGINES-1:0] fd_pre_valid_next;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] fd_sample_next;
  logic [ENGINES-1:0] bw_valid_next;
  logic [ENGINES-1:0] bw_first_next;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] bw_sample_next;
  logic [ENGINES-1:0] bd_valid_next;
  logic [ENGINES-1:0] bd_first_next;
  logic [ENGINES-1:0] bd_post_valid_next;
  logic [ENGINES-1:0][SAMPLE_BITS-1:0] bd_sample_next;

  logic [SLOTS-1:0] slot_busy;
  logic last_read;
  logic [INSERT_LAG-1:0] insert_pipe;

  // slot words as head, own and tail symbols
  for (genvar s = 0; s < SLOTS; s++) begin : g_word
    assign slot_word[s] = {slot_head[s], slot_own[s], slot_tail[s]};
  end

  // A word's first forward warm-up sample is selected in the cycle before
  // its slot loads, so it comes from the chain and tail registers.
  assign incoming_word = {{OVERLAP * SAMPLE_BITS{1'b0}}, smp_data, tail_data};

  // token chains
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    if (h > 0 && h < ENGINES) begin : g_shared
      assign token_start[h] = token_start[0];
      assign fw_token[h] = fw_token[0];
      assign fd_token[h] = fd_token[0];
      assign bw_token[h] = bw_token[0];
      assign bd_token[h] = bd_token[0];
    end else begin : g_chain
      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic start;
        logic token_clk;
        logic [FW_STEPS-1:0] fw;
        logic [FD_STEPS-1:0] fd;
        logic [BW_STEPS-1:0] bw;
        logic [BD_STEPS-1:0] bd;

        if (h == 0) begin : g_lower
          assign start = slot_load[s];
        end else begin : g_upper
          assign start = fd_token[h-1][s][BW_TAP];
        end

        sod_clock_gate u_token_gate (
          .clk        (clk),
          .enable     (start || |{fw, fd, bw, bd} || rst),
          .test_enable(scan_en),
          .gated_clk  (token_clk)
        );

        always_ff @(posedge token_clk) begin
          if (rst) begin
            fw <= '0;
            fd <= '0;
            bw <= '0;
            bd <= '0;
          end else begin
            fw <= {fw[FW_STEPS-2:0], start};
            fd <= {fd[FD_STEPS-2:0], fw[FW_STEPS-1]};
            bw <= {bw[BW_STEPS-2:0], fd[BW_TAP]};
            bd <= {bd[BD_STEPS-2:0], bw[BW_STEPS-1]};
          end
        end

        assign token_start[h][s] = start;
        assign fw_token[h][s] = fw;
        assign fd_token[h][s] = fd;
        assign bw_token[h][s] = bw;
        assign bd_token[h][s] = bd;
      end
    end
  end

  // Sample selects one cycle ahead. Every token picks the symbol of its next
  // position, so the engine ports are driven straight from registers.
  always_comb begin
    fw_valid_next = '0;
    fw_first_next = '0;
    fw_sample_next = '0;
    fd_valid_next = '0;
    fd_first_next = '0;
    fd_pre_valid_next = '0;
    fd_sample_next = '0;
    bw_valid_next = '0;
    bw_first_next = '0;
    bw_sample_next = '0;
    bd_valid_next = '0;
    bd_first_next = '0;
    bd_post_valid_next = '0;
    bd_sample_next = '0;
    // A warm-up whose neighbour word is missing would only be thrown away,
    // so it does not run. The first forward step then takes the tail flag
    // before the slot holds it.
    for (int h = 0; h < HALVES; h++) begin
      for (int s = 0; s < SLOTS; s++) begin
        fw_first_next[h % ENGINES] |= token_start[h][s] && (h != 0 || tail_valid);
        fw_valid_next[h % ENGINES] |= (token_start[h][s] && (h != 0 || tail_valid))
                                      || (|fw_token[h][s][FW_STEPS-2:0] && (h != 0 || slot_tail_valid[s]));
        if (h < ENGINES) begin
          fw_sample_next[h % ENGINES] |= {SAMPLE_BITS{token_start[h][s]}}
                                         & incoming_word[h * SUB_BLOCK * SAMPLE_BITS +: SAMPLE_BITS];
        end else begin
          fw_sample_next[h % ENGINES] |= {SAMPLE_BITS{token_start[h][s]}}
                                         & slot_word[s][h * SUB_BLOCK * SAMPLE_BITS +: SAMPLE_BITS];
        end
        for (int i = 1; i < FW_STEPS; i++) begin
          fw_sample_next[h % ENGINES] |= {SAMPLE_BITS{fw_token[h][s][i-1]}}
                                         & slot_word[s][(h * SUB_BLOCK + i) * SAMPLE_BITS +: SAMPLE_BITS];
        end

        fd_first_next[h % ENGINES] |= fw_token[h][s][FW_STEPS-1];
        fd_pre_valid_next[h % ENGINES] |= fw_token[h][s][FW_STEPS-1] && (h != 0 || slot_tail_valid[s]);
        fd_valid_next[h % ENGINES] |= fw_token[h][s][FW_STEPS-1] || |fd_token[h][s][FD_STEPS-2:0];
        for (int i = 0; i < FD_STEPS; i++) begin
          fd_sample_next[h % ENGINES] |= {SAMPLE_BITS{i == 0 ? fw_token[h][s][FW_STEPS-1] : fd_token[h][s][i-1]}}
                                         & slot_word[s][(h * SUB_BLOCK + FD_BASE + i) * SAMPLE_BITS +: SAMPLE_BITS];
        end

        bw_first_next[h % ENGINES] |= fd_token[h][s][BW_TAP] && (h != LAST_HALF || slot_head_valid[s]);
        bw_valid_next[h % ENGINES] |= (fd_token[h][s][BW_TAP] || |bw_token[h][s][BW_STEPS-2:0])
                                      && (h != LAST_HALF || slot_head_valid[s]);
        for (int i = 0; i < BW_STEPS; i++) begin
          bw_sample_next[h % ENGINES] |= {SAMPLE_BITS{i == 0 ? fd_token[h][s][BW_TAP] : bw_token[h][s][i-1]}}
                                         & slot_word[s][(h * SUB_BLOCK + BW_BASE - i) * SAMPLE_BITS +: SAMPLE_BITS];
        end

        bd_first_next[h % ENGINES] |= bw_token[h][s][BW_STEPS-1];
        bd_post_valid_next[h % ENGINES] |= bw_token[h][s][BW_STEPS-1] && (h != LAST_HALF || slot_head_valid[s]);
        bd_valid_next[h % ENGINES] |= bw_token[h][s][BW_STEPS-1] || |bd_token[h][s][BD_STEPS-2:0];
        for (int i = 0; i < BD_STEPS; i++) begin
          bd_sample_next[h % ENGINES] |= {SAMPLE_BITS{i == 0 ? bw_token[h][s][BW_STEPS-1] : bd_token[h][s][i-1]}}
                                         & slot_word[s][(h * SUB_BLOCK + BD_BASE - i) * SAMPLE_BITS +: SAMPLE_BITS];
        end
      end
    end
  end

  // engine port registers
  assign select_active = |{token_start, fw_token, fd_token, bw_token, bd_token};

  sod_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (select_active || rst),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      fw_valid <= '0;
      fw_first <= '0;
      fd_valid <= '0;
      fd_first <= '0;
      fd_pre_valid <= '0;
      bw_valid <= '0;
      bw_first <= '0;
      bd_valid <= '0;
      bd_first <= '0;
      bd_post_valid <= '0;
    end else begin
      fw_valid <= fw_valid_next;
      fw_first <= fw_first_next;
      fd_valid <= fd_valid_next;
      fd_first <= fd_first_next;
      fd_pre_valid <= fd_pre_valid_next;
      bw_valid <= bw_valid_next;
      bw_first <= bw_first_next;
      bd_valid <= bd_valid_next;
      bd_first <= bd_first_next;
      bd_post_valid <= bd_post_valid_next;
    end
  end

  always_ff @(posedge select_clk) begin
    fw_sample <= fw_sample_next;
    fd_sample <= fd_sample_next;
    bw_sample <= bw_sample_next;
    bd_sample <= bd_sample_next;
  end

  // half of each engine's LLR output
  if (ENGINES == HALVES) begin : g_fixed_half
    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      assign llr_half[e] = 1'(e);
    end
  end else begin : g_tracked_half
    logic [LLR_LAG-1:0] half_pipe;

    always_ff @(posedge clk) begin
      if (rst)
        half_pipe <= '0;
      else
        half_pipe <= {half_pipe[LLR_LAG-2:0], |bd_token[LAST_HALF]};
    end

    assign llr_half = {ENGINES{half_pipe[LLR_LAG-1]}};
  end

  // insertion
  always_comb begin
    last_read = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      last_read |= bd_token[LAST_HALF][s][BD_STEPS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      insert_pipe <= '0;
    else
      insert_pipe <= {insert_pipe[INSERT_LAG-2:0], last_read};
  end

  assign insert = insert_pipe[INSERT_LAG-1];

  // The selects read a slot one cycle ahead of the engine ports, so the
  // last two backward positions no longer need it and a load may land then.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      for (int h = 0; h < HALVES; h++) begin
        slot_busy[s] |= |{fw_token[h][s], fd_token[h][s], bw_token[h][s], bd_token[h][s][BD_STEPS-3:0]};
      end
    end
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

  slot_in_use : assert property (@(posedge clk) disable iff (rst || !reset_seen) (slot_load & slot_busy) == '0)
    else $error("sample slot loaded while its word is still in use");
`endif

endmodule
