not a fault: the squares of a first dump are also taken of x, which equals y there (Back end step 3), so the
words do not change. Every bench run passes on it (run eco4-literal). It is not listed under [[fault]].

diff --git a/rtl/pgc_backend.v b/rtl/pgc_backend.v
index e195654..137257d 100644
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
