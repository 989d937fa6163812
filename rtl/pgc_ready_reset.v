// The configuration reset of the three ready outputs. Each clk edge of a
// cfg_clk cycle launches it through a latch of its own: the first latch is
// open while cfg_clk is high, from the edge at which the master samples the
// ready outputs, and the second in the high half of clk after the middle edge,
// like the latch of the configuration logic. A fall that reaches the logic at
// the middle edge lowers the ready outputs there, and a fall held over a
// handshake edge lowers them only after it.
module pgc_ready_reset (
  input  wire cfg_clk,
  input  wire mid_clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_ready
);

  wire first_n;
  wire middle_n;

  sg13g2_dlhq_1 u_first (
    .D    (rst_n_in),
    .GATE (cfg_clk),
    .Q    (first_n)
  );

  sg13g2_dlhq_1 u_middle (
    .D    (rst_n_in),
    .GATE (mid_clk),
    .Q    (middle_n)
  );

  // In scan test the ready outputs are not held, so no path runs from a
  // reset pin to them.
  assign rst_n_ready = (first_n & middle_n) | test_mode;

endmodule
