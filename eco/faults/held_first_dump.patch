deliberate test bug: a faded first dump with HOLD set keeps the stale stored phase instead of zero.
It is planted in the patched copy (build/eco/src) by the sign-off faults check, which expects the testbench to fail.

--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -439,7 +439,7 @@
     norm_y_q <= (turn & ~cmul_imag_q[40]) ? -norm_y_wide : norm_y_wide;
     quadrant_6_q <= {turn & cmul_imag_q[40], turn};
     fade_6_q <= ~end_4_q & ((power >> 9) < {9'd0, threshold_sel});
-    hold_6_q <= hold_sel & ~first_4_q;
+    hold_6_q <= hold_sel;
     phase_6_q <= phase_4_q;
     bin_6_q <= bin_4_q;
     first_6_q <= first_4_q;
