deliberate test bug: a first dump is taken as a word of the HOLD rule, so it is judged for fade on its input
vector (equal to y there) and, when it fades, it is held and carries a stale phase.
It is planted in the patched copy of revision 4 (build/eco4/src) by the sign-off faults check, which expects the testbench to fail.

diff --git a/rtl/pgc_backend.v b/rtl/pgc_backend.v
index e195654..c280c5c 100644
--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -346,7 +346,7 @@ module pgc_backend (
   // A word of a set with HOLD that is not a first dump is judged for fade on
   // its input vector, so the multiplier operands take x at its stage 4 edge,
   // after the complex product has taken y.
-  assign input_square = valid_q[3] & (set_2_q ? set1_hold_q : set0_hold_q) & ~first_2_q;
+  assign input_square = valid_q[3] & (set_2_q ? set1_hold_q : set0_hold_q);
 
   always @(posedge stage_clk[3]) begin
     y_i_3_q <= y_i_next;
@@ -459,7 +459,7 @@ module pgc_backend (
     norm_y_q <= (turn & ~cmul_imag_q[40]) ? -norm_y_wide : norm_y_wide;
     quadrant_6_q <= {turn & cmul_imag_q[40], turn};
     fade_6_q <= ~end_4_q & ((power >> 9) < {9'd0, threshold_sel});
-    hold_6_q <= hold_sel & ~first_4_q;
+    hold_6_q <= hold_sel;
     phase_6_q <= phase_4_q;
     bin_6_q <= bin_4_q;
     first_6_q <= first_4_q;
