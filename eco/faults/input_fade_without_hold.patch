deliberate test bug: a word is judged for fade on its input vector whether or not its set has HOLD.
It is planted in the patched copy of revision 4 (build/eco4/src) by the sign-off faults check, which expects the testbench to fail.

diff --git a/rtl/pgc_backend.v b/rtl/pgc_backend.v
index e195654..1fdde6a 100644
--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -346,7 +346,7 @@ module pgc_backend (
   // A word of a set with HOLD that is not a first dump is judged for fade on
   // its input vector, so the multiplier operands take x at its stage 4 edge,
   // after the complex product has taken y.
-  assign input_square = valid_q[3] & (set_2_q ? set1_hold_q : set0_hold_q) & ~first_2_q;
+  assign input_square = valid_q[3] & ~first_2_q;
 
   always @(posedge stage_clk[3]) begin
     y_i_3_q <= y_i_next;
