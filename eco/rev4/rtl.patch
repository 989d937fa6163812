diff --git a/rtl/pgc_backend.v b/rtl/pgc_backend.v
index 1b6dd22..e195654 100644
--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -128,7 +128,11 @@ module pgc_backend (
   assign be_busy = |valid_q;
 
   // stage clocks
-  wire [15:0] stage_enable = {valid_q[14:0], accept};
+  // Stage 3 also takes the stage 4 edge of a word judged on its input, to
+  // load x into the multiplier operands. Its other registers load the same
+  // values again there, because stage 2 still holds the word.
+  wire input_square;
+  wire [15:0] stage_enable = {valid_q[14:3], valid_q[2] | input_square, valid_q[1:0], accept};
   wire [15:0] stage_clk;
 
   genvar n;
@@ -334,20 +338,31 @@ module pgc_backend (
   reg signed [19:0] y_q_3_q;
   reg signed [19:0] s_i_3_q;
   reg signed [19:0] s_q_3_q;
+  reg signed [19:0] operand_i_q;
+  reg signed [19:0] operand_q_q;
+  wire signed [19:0] y_i_next = first_2_q ? x_i_2_q : filter_i;
+  wire signed [19:0] y_q_next = first_2_q ? x_q_2_q : filter_q;
+
+  // A word of a set with HOLD that is not a first dump is judged for fade on
+  // its input vector, so the multiplier operands take x at its stage 4 edge,
+  // after the complex product has taken y.
+  assign input_square = valid_q[3] & (set_2_q ? set1_hold_q : set0_hold_q) & ~first_2_q;
 
   always @(posedge stage_clk[3]) begin
-    y_i_3_q <= first_2_q ? x_i_2_q : filter_i;
-    y_q_3_q <= first_2_q ? x_q_2_q : filter_q;
+    y_i_3_q <= y_i_next;
+    y_q_3_q <= y_q_next;
     s_i_3_q <= state_i;
     s_q_3_q <= state_q;
+    operand_i_q <= input_square ? x_i_2_q : y_i_next;
+    operand_q_q <= input_square ? x_q_2_q : y_q_next;
   end
 
   // stage 4: products, second operand split into ten-bit halves
   // The units for yI sI and yQ sQ are idle at the edge after stage 4, because
   // dumps are two edges apart, so they form the squares for the fade there.
   wire square = valid_q[4];
-  wire signed [19:0] second_i = square ? y_i_3_q : s_i_3_q;
-  wire signed [19:0] second_q = square ? y_q_3_q : s_q_3_q;
+  wire signed [19:0] second_i = square ? operand_i_q : s_i_3_q;
+  wire signed [19:0] second_q = square ? operand_q_q : s_q_3_q;
   wire signed [10:0] second_i_low = {1'b0, second_i[9:0]};
   wire signed [10:0] second_q_low = {1'b0, second_q[9:0]};
   wire signed [9:0] second_i_high = second_i[19:10];
@@ -356,10 +371,10 @@ module pgc_backend (
   wire signed [10:0] s_q_low = {1'b0, s_q_3_q[9:0]};
   wire signed [9:0] s_i_high = s_i_3_q[19:10];
   wire signed [9:0] s_q_high = s_q_3_q[19:10];
-  wire signed [29:0] product_ii_low = y_i_3_q * second_i_low;
-  wire signed [29:0] product_ii_high = y_i_3_q * second_i_high;
-  wire signed [29:0] product_qq_low = y_q_3_q * second_q_low;
-  wire signed [29:0] product_qq_high = y_q_3_q * second_q_high;
+  wire signed [29:0] product_ii_low = operand_i_q * second_i_low;
+  wire signed [29:0] product_ii_high = operand_i_q * second_i_high;
+  wire signed [29:0] product_qq_low = operand_q_q * second_q_low;
+  wire signed [29:0] product_qq_high = operand_q_q * second_q_high;
   reg signed [29:0] cmul_ii_low_q;
   reg signed [29:0] cmul_ii_high_q;
   reg signed [29:0] cmul_qq_low_q;
@@ -380,10 +395,10 @@ module pgc_backend (
     cmul_ii_high_q <= product_ii_high;
     cmul_qq_low_q <= product_qq_low;
     cmul_qq_high_q <= product_qq_high;
-    cmul_qi_low_q <= y_q_3_q * s_i_low;
-    cmul_qi_high_q <= y_q_3_q * s_i_high;
-    cmul_iq_low_q <= y_i_3_q * s_q_low;
-    cmul_iq_high_q <= y_i_3_q * s_q_high;
+    cmul_qi_low_q <= operand_q_q * s_i_low;
+    cmul_qi_high_q <= operand_q_q * s_i_high;
+    cmul_iq_low_q <= operand_i_q * s_q_low;
+    cmul_iq_high_q <= operand_i_q * s_q_high;
     phase_4_q <= state_phase;
     bin_4_q <= bin_2_q;
     first_4_q <= first_2_q;
diff --git a/rtl/pgc_regs.v b/rtl/pgc_regs.v
index 1daef09..7c2c2b3 100644
--- a/rtl/pgc_regs.v
+++ b/rtl/pgc_regs.v
@@ -44,7 +44,7 @@ module pgc_regs #(
 
   localparam [1:0]  OKAY     = 2'b00;
   localparam [1:0]  SLVERR   = 2'b10;
-  localparam [7:0]  REVISION = 8'd3;
+  localparam [7:0]  REVISION = 8'd4;
   localparam [7:0]  LANES_ID = LANES[7:0];
 
   reg         write_ready_q;
