`timescale 1ns/1ps
module normalization_tb;
  reg clk = 0;
  reg rst_n = 0;
  reg dq_valid = 0;
  reg [31:0] dq_i = 0;
  reg [31:0] dq_q = 0;
  reg [10:0] dq_bin = 0;
  reg dq_first = 0;
  reg set_load = 0;
  wire dq_ready;
  wire be_busy;
  wire word_valid;
  wire [23:0] word_phase;
  wire word_fade;
  wire word_end;
  wire [10:0] word_bin;
  wire word_last;

  // bit 76 drains the back end first, bit 75 marks a first dump, then bin, I and Q
  reg [79:0] dumps [0:4095];
  reg [8*512-1:0] path;
  integer count;
  integer index;
  integer words = 0;

  always #5 clk = ~clk;

  pgc_backend dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .dq_valid (dq_valid), .dq_i (dq_i), .dq_q (dq_q),
    .dq_bin (dq_bin), .dq_first (dq_first), .dq_last (1'b0), .dq_end (1'b0), .dq_set (1'b0),
    .dq_ready (dq_ready), .set_load (set_load), .set_index (1'b0), .k (4'd0), .hold (1'b0),
    .shift (4'd0), .gain (16'h4000), .threshold (32'd0), .be_busy (be_busy), .word_valid (word_valid),
    .word_phase (word_phase), .word_fade (word_fade), .word_end (word_end), .word_bin (word_bin),
    .word_last (word_last)
  );

  always @(negedge clk) begin
    if (word_valid) begin
      $display("word %0d %0d %0d", word_bin, word_phase, word_fade);
      words = words + 1;
    end
  end

  task drain;
    begin
      while (be_busy) begin
        @(posedge clk);
        #1;
      end
      repeat (2) @(posedge clk);
      #1;
    end
  endtask

  initial begin
    #1000000;
    $display("NORMALIZATION BENCH FAIL, time-out");
    $finish;
  end

  initial begin
    if (!$value$plusargs("dumps=%s", path) || !$value$plusargs("count=%d", count)) begin
      $display("NORMALIZATION BENCH FAIL, +dumps or +count missing");
      $finish;
    end
    $readmemh(path, dumps, 0, count - 1);

    // reset and load settings set 0
    repeat (4) @(posedge clk);
    #1 rst_n = 1;
    set_load = 1;
    @(posedge clk);
    #1 set_load = 0;
    repeat (2) @(posedge clk);
    #1;

    // one dump every accepting edge
    for (index = 0; index < count; index = index + 1) begin
      if (dumps[index][76])
        drain;
      {dq_first, dq_bin, dq_i, dq_q} = dumps[index][75:0];
      dq_valid = 1;
      while (!dq_ready) begin
        @(posedge clk);
        #1;
      end
      @(posedge clk);
      #1 dq_valid = 0;
    end

    drain;
    $display("NORMALIZATION BENCH DONE %0d words", words);
    $finish;
  end
endmodule
