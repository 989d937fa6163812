`timescale 1ns/1ps
// the drop counter beside release 2.0's, started two below saturation
module drop_counter_tb;
  reg clk = 0;
  reg rst_n = 0;
  reg word_valid = 0;
  reg drop_clear = 0;
  wire [31:0] new_count;
  wire [31:0] old_count;
  integer mismatches = 0;
  reg compare = 0;

  always #5 clk = ~clk;

  pgc_stream_out dut_new (
    .clk (clk), .rst_n (rst_n), .rst_n_port (rst_n), .test_mode (1'b0), .word_valid (word_valid),
    .word_phase (24'd1), .word_fade (1'b0), .word_end (1'b0), .word_bin (11'd3), .word_last (1'b0),
    .drop_clear (drop_clear), .phase_tvalid (), .phase_tready (1'b0), .phase_tdata (), .phase_tuser (),
    .phase_tlast (), .drop_count (new_count)
  );

  old_pgc_stream_out dut_old (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .word_valid (word_valid), .word_phase (24'd1),
    .word_fade (1'b0), .word_end (1'b0), .word_bin (11'd3), .word_last (1'b0), .drop_clear (drop_clear),
    .phase_tvalid (), .phase_tready (1'b0), .phase_tdata (), .phase_tuser (), .phase_tlast (),
    .drop_count (old_count)
  );

  always @(negedge clk) begin
    if (compare && new_count !== old_count) begin
      mismatches = mismatches + 1;
      $display("mismatch at %0t: %h now, %h in release 2.0", $time, new_count, old_count);
    end
  end

  // With tready low the words fill both buffers (18 words now, 16 in release
  // 2.0), and every later word is a drop. Both counters are then set two below
  // saturation, counted past it, and cleared with a drop in the same cycle.
  // They are compared from the preload on, since the depths differ.
  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    word_valid = 1;
    repeat (20) @(posedge clk);
    #1;
    dut_new.drop_count_q = 32'hFFFF_FFFD;
    dut_old.drop_count_q = 32'hFFFF_FFFD;
    compare = 1;
    repeat (6) @(posedge clk);
    #1 drop_clear = 1;
    @(posedge clk);
    #1 drop_clear = 0;
    word_valid = 0;
    repeat (3) @(posedge clk);
    #1;
    if (old_count !== 32'd1) begin
      $display("release 2.0's counter reads %h after the clear, not 1", old_count);
      mismatches = mismatches + 1;
    end
    $display("%s, %0d mismatches", mismatches == 0 ? "DROP COUNTER PASS" : "DROP COUNTER FAIL", mismatches);
    $finish;
  end
endmodule
