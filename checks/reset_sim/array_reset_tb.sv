// Reset of the array netlist from all-X registers
`timescale 1ps / 1ps

module array_reset_tb;

  localparam int CLK_HALF_PS = 476;
  localparam int CFG_HALF_PS = 2000;
  localparam int RESET_PS = 12000;
  localparam int WORDS = 8;
  localparam int LATENCY = 66;
  localparam logic [31:0] ID_VALUE = 32'h534F4412;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [191:0] in_data = 'x;
  wire out_valid;
  wire [383:0] out_llr;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = 'x;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  sod_array dut (.*);

  always #CLK_HALF_PS clk = ~clk;
  always #CFG_HALF_PS cfg_clk = ~cfg_clk;

  // clk domain checks at every falling edge after the reset
  bit checking = 0;
  int clk_samples = 0;
  int valid_x = 0;
  int llr_not_zero = 0;
  int words_out = 0;
  int first_out = -1;
  int cycle = 0;

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(out_valid)) begin
        valid_x++;
        if (valid_x <= 5) $display("X: out_valid at %0t ps", $time);
      end else if (out_valid == 1'b0 && out_llr !== '0) begin
        llr_not_zero++;
        if (llr_not_zero <= 5) $display("out_llr not 0 while out_valid is 0 at %0t ps: %h", $time, out_llr);
      end
      if (out_valid === 1'b1) begin
        words_out++;
        if (first_out < 0) first_out = cycle;
      end
    end
  end

  // cfg_clk domain checks
  int cfg_samples = 0;
  int ack_x = 0;
  int rdata_x = 0;

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_samples++;
      if ($isunknown(reg_ack)) begin
        ack_x++;
        if (ack_x <= 5) $display("X: reg_ack at %0t ps", $time);
      end
      if ($isunknown(reg_rdata)) begin
        rdata_x++;
        if (rdata_x <= 5) $display("X: reg_rdata at %0t ps: %h", $time, reg_rdata);
      end
    end
  end

  // Stream: words from the 5th clk edge after rst_n rises
  int first_in = -1;

  initial begin
    #(RESET_PS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1;
    repeat (4) @(posedge clk);
    for (int word = 0; word < WORDS; word++) begin
      #1;
      in_valid = 1'b1;
      for (int part = 0; part < 6; part++) in_data[32 * part +: 32] = $urandom;
      // The next edge samples the word, and out_valid shows in the cycle after edge + LATENCY
      if (first_in < 0) first_in = cycle + 1;
      @(posedge clk);
    end
    #1;
    in_valid = 1'b0;
    in_data = 'x;
  end

  // Register port: read ID from the 3rd cfg_clk edge after cfg_rst_n rises
  logic [31:0] id_read = 'x;

  initial begin
    #(RESET_PS);
    repeat (2) @(posedge cfg_clk);
    #1;
    reg_req = 1'b1;
    reg_addr = 10'h000;
    wait (reg_ack === 1'b1);
    @(negedge cfg_clk);
    id_read = reg_rdata;
    #1;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  end

  initial begin
    #(RESET_PS);
    repeat (4 + WORDS + LATENCY + 40) @(posedge clk);

    $display("array reset: out_valid X in %0d of %0d samples after reset, limit 0", valid_x, clk_samples);
    $display("array reset: out_llr not 0 while out_valid is 0 in %0d samples, limit 0", llr_not_zero);
    $display("array reset: reg_ack X in %0d of %0d samples after reset, limit 0", ack_x, cfg_samples);
    $display("array reset: reg_rdata X in %0d of %0d samples after reset, limit 0", rdata_x, cfg_samples);
    $display("array reset: %0d words out of %0d, first after %0d cycles (latency %0d); ID read %h, expected %h",
             words_out, WORDS, first_out - first_in, LATENCY, id_read, ID_VALUE);
    if (valid_x || llr_not_zero || ack_x || rdata_x) $error("array reset: a control output is X or out_llr is not 0");
    if (words_out != WORDS || first_out - first_in != LATENCY || id_read !== ID_VALUE)
      $error("array reset: the stream or the register read did not come through");
    if (!(valid_x || llr_not_zero || ack_x || rdata_x) && words_out == WORDS
        && first_out - first_in == LATENCY && id_read === ID_VALUE)
      $display("array reset: PASS");
    else
      $display("array reset: FAIL");
    $finish;
  end

endmodule
