module pgc_reset_sync (
  input  wire clk,
  input  wire latch_clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_port,
  output wire rst_n_logic
);

  reg  stage1_q;
  reg  stage2_q;
  wire held_n;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The logic takes the reset through a latch that is open while latch_clk is
  // high, a high half of clk. An assertion then reaches clock-gate enables and
  // synchronous inputs only in the first half of a clk cycle, never in the
  // setup window of an edge. The latch is the kit's cell, so that a register
  // that samples at the latch's opening edge takes the latch's old value in a
  // simulation of the RTL, as it does in the netlist.
  sg13g2_dlhq_1 u_latch (
    .D    (stage2_q),
    .GATE (latch_clk),
    .Q    (held_n)
  );

  // In scan test the port drives the logic's reset directly, and the port
  // outputs are not held, so no path runs from a reset pin to an output.
  assign rst_n_port  = stage2_q | test_mode;
  assign rst_n_logic = test_mode ? rst_n_in : held_n;

endmodule
