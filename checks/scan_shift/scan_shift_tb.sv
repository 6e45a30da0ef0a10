// Scan shift through every chain of the tile, or of the array with ARRAY defined
`timescale 1ps / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int HALF_PS = 2500;
  localparam int SAMPLE_PS = 2000;
  localparam int MARGIN = 64;
  localparam int PATTERN = LONGEST + MARGIN;
  localparam int CYCLES = 2 * PATTERN + LONGEST;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef ARRAY
  localparam string LEVEL = "sod_array";
  logic cfg_clk = 1'b0;

  sod_array dut (
    .clk, .cfg_clk, .rst_n(1'b1), .cfg_rst_n(1'b1),
    .in_valid(1'b0), .in_data('0), .out_valid(), .out_llr(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack(), .reg_rdata(),
    .scan_en, .scan_in, .scan_out);
`else
  localparam string LEVEL = "sod_tile";
  logic cfg_clk = 1'b0;

  sod_tile dut (
    .clk, .rst(1'b0), .tile_id('0), .level_write(1'b0), .level_index('0), .level_value('0),
    .smp_in_valid(1'b0), .smp_in_tag('0), .smp_in_data('0),
    .smp_out_valid(), .smp_out_tag(), .smp_out_data(),
    .llr_in_valid(1'b0), .llr_in_data('0), .llr_out_valid(), .llr_out_data(),
    .scan_en, .scan_in, .scan_out);
`endif

  // Pattern, its complement, then the pattern again while the complement drains
  bit stream [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  initial begin
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h85eb_ca6b);
      for (int t = 0; t < PATTERN; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[c][t] = state[0];
      end
      for (int t = PATTERN; t < CYCLES; t++)
        stream[c][t] = (t < 2 * PATTERN) ? !stream[c][t - PATTERN] : stream[c][t - 2 * PATTERN];
    end
  end

  // scan_in changes with the falling edge, scan_out is read just before the rising edge
  initial begin
    #1;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stream[c][t];
      #(SAMPLE_PS - 1);
      for (int c = 0; c < CHAINS; c++) seen[c][t] = scan_out[c];
      #(HALF_PS - SAMPLE_PS);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF_PS;
      clk = 1'b0;
      cfg_clk = 1'b0;
      #1;
    end
    report();
    $finish;
  end

  // Source chain and delay that explain what a chain shows, for the failure line
  function automatic string explain(int chain);
    for (int delay = 0; delay <= PATTERN; delay++)
      for (int source = 0; source < CHAINS; source++)
        for (int flip = 0; flip < 2; flip++) begin
          int t = delay;
          while (t < CYCLES && seen[chain][t] == (stream[source][t - delay] ^ bit'(flip))) t++;
          if (t == CYCLES && flip == 0)
            return $sformatf("shows scan_in[%0d] after %0d flops", source, delay);
          if (t == CYCLES)
            return $sformatf("shows scan_in[%0d] after %0d flops, inverted", source, delay);
        end
    return $sformatf("shows no scan_in pattern after 0 to %0d flops", PATTERN);
  endfunction

  task automatic report();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int errors = 0;
      int first = -1;
      int checked = 0;
      string polarity = "";
      if (INVERTED[c]) polarity = ", inverted";
      if (LENGTH[c] >= 0) begin
        for (int t = LENGTH[c]; t < 2 * PATTERN + LENGTH[c]; t++) begin
          checked++;
          if (seen[c][t] != (stream[c][t - LENGTH[c]] ^ INVERTED[c])) begin
            errors++;
            if (first < 0) first = t;
          end
        end
      end
      if (LENGTH[c] < 0) begin
        failed++;
        $display("%s shift %2d: no traced length, %s  FAIL", LEVEL, c, explain(c));
      end else if (errors != 0) begin
        failed++;
        $display("%s shift %2d: %0d flops%s, %0d of %0d bits wrong from cycle %0d, %s  FAIL", LEVEL, c,
                 LENGTH[c], polarity, errors, checked, first, explain(c));
      end else begin
        $display("%s shift %2d: %0d flops%s, %0d bits after exactly %0d cycles  pass", LEVEL, c,
                 LENGTH[c], polarity, checked, LENGTH[c]);
      end
    end
    $display("%s shift: %0d chains, %0d cycles at %0d ps, %0d failed", LEVEL, CHAINS, CYCLES, 2 * HALF_PS, failed);
    $display("%s shift: %s", LEVEL, failed == 0 ? "PASS" : "FAIL");
  endtask

endmodule
