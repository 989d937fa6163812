deliberate test bug: the back end reads HOLD from the register, not from the word's settings set.
It is planted in the patched copy (build/eco/src) by the sign-off faults check, which expects the testbench to fail.

--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -426,7 +426,7 @@
   wire [40:0] power = sum4({power_i_high_q[29], power_i_high_q, 10'd0}, {power_q_high_q[29], power_q_high_q, 10'd0},
     {{11{power_i_low_q[29]}}, power_i_low_q}, {{11{power_q_low_q[29]}}, power_q_low_q}, 2'b00);
   reg fade_6_q;
-  wire hold_sel = set_4_q ? set1_hold_q : set0_hold_q;
+  wire hold_sel = hold;
   reg hold_6_q;
   reg [23:0] phase_6_q;
   reg [10:0] bin_6_q;
