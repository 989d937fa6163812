// clk passed only in the high half that follows the middle edge of each
// cfg_clk cycle, the rising edge of clk at which cfg_clk falls (cfg_clk rises
// with every second rising edge of clk)
module pgc_mid_gate (
  input  wire clk,
  input  wire cfg_clk,
  input  wire test_mode,
  output wire mid_clk
);

  // cfg_clk's level in the current clk cycle, taken while clk is high and
  // held from its falling edge, so that the gate's enable is steady at every
  // rising edge of clk. In scan test the gate is held open, and the latch
  // takes a constant, because both clocks then fall together.
  wire cfg_level;
  wire cfg_high;

  assign cfg_level = cfg_clk & ~test_mode;

  sg13g2_dlhq_1 u_phase (
    .D    (cfg_level),
    .GATE (clk),
    .Q    (cfg_high)
  );

  pgc_clock_gate u_gate (
    .clk       (clk),
    .enable    (cfg_high),
    .test_mode (test_mode),
    .gclk      (mid_clk)
  );

endmodule
