// The configuration reset of the three ready outputs. Each clk edge of a
// cfg_clk cycle launches it through a latch of its own: the handshake edge
// through u_first, open while cfg_clk is high, and the middle edge through the
// configuration logic's latch, open in the high half of clk after it. A fall
// that the logic takes at the next cfg_clk edge lowers the ready outputs
// before it, and a fall held over a handshake edge lowers them only after it.
module pgc_ready_reset (
  input  wire cfg_clk,
  input  wire rst_n_in,
  input  wire rst_n_logic,
  input  wire test_mode,
  output wire rst_n_ready
);

  wire first_n;

  sg13g2_dlhq_1 u_first (
    .D    (rst_n_in),
    .GATE (cfg_clk),
    .Q    (first_n)
  );

  // In scan test the ready outputs are not held, so no path runs from a
  // reset pin to them.
  assign rst_n_ready = (first_n & rst_n_logic) | test_mode;

endmodule
