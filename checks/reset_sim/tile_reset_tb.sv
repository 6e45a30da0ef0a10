// Reset of the tile netlist from all-X registers
`timescale 1ps / 1ps

module tile_reset_tb;

  localparam int CLK_HALF_PS = 476;
  localparam int RESET_PS = 12000;
  localparam int WORDS = 32;
  localparam int RUN_CYCLES = 160;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [3:0] tile_id = 4'd0;
  logic level_write = 1'b0;
  logic [3:0] level_index = 'x;
  logic [5:0] level_value = 'x;
  logic smp_in_valid = 1'b0;
  logic [3:0] smp_in_tag = 'x;
  logic [191:0] smp_in_data = 'x;
  logic llr_in_valid = 1'b0;
  logic [383:0] llr_in_data = 'x;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire smp_out_valid;
  wire [3:0] smp_out_tag;
  wire [191:0] smp_out_data;
  wire llr_out_valid;
  wire [383:0] llr_out_data;
  wire [15:0] scan_out;

  sod_tile dut (.*);

  always #CLK_HALF_PS clk = ~clk;

  // Checks at every falling edge once the reset has been released
  int samples = 0;
  int smp_x = 0;
  int llr_x = 0;
  int llr_words = 0;
  int smp_words = 0;
  bit checking = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(smp_out_valid)) begin
        smp_x++;
        if (smp_x <= 5) $display("X: smp_out_valid at %0t ps", $time);
      end
      if ($isunknown(llr_out_valid)) begin
        llr_x++;
        if (llr_x <= 5) $display("X: llr_out_valid at %0t ps", $time);
      end
      llr_words += (llr_out_valid === 1'b1);
      smp_words += (smp_out_valid === 1'b1);
    end
  end

  int captured = 0;

  initial begin
    #(RESET_PS);
    rst = 1'b0;
    checking = 1;

    // The tile registers rst once, so give it a few edges before the first word
    repeat (4) @(posedge clk);
    for (int word = 0; word < WORDS; word++) begin
      #1;
      smp_in_valid = 1'b1;
      smp_in_tag = 4'(word);
      for (int part = 0; part < 6; part++) smp_in_data[32 * part +: 32] = $urandom;
      captured += (4'(word) == tile_id);
      @(posedge clk);
    end
    #1;
    smp_in_valid = 1'b0;
    smp_in_tag = 'x;
    smp_in_data = 'x;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("tile reset: smp_out_valid X in %0d of %0d samples after reset, limit 0", smp_x, samples);
    $display("tile reset: llr_out_valid X in %0d of %0d samples after reset, limit 0", llr_x, samples);
    $display("tile reset: %0d sample words and %0d LLR words out, expected %0d and %0d",
             smp_words, llr_words, WORDS, captured);
    if (smp_x != 0 || llr_x != 0) $error("tile reset: a control output is X after reset");
    if (smp_words != WORDS || llr_words != captured) $error("tile reset: words out differ from words in");
    if (smp_x == 0 && llr_x == 0 && smp_words == WORDS && llr_words == captured)
      $display("tile reset: PASS");
    else
      $display("tile reset: FAIL");
    $finish;
  end

endmodule
