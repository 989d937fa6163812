diff --git a/rtl/okanogan_pgc.v b/rtl/okanogan_pgc.v
index 4e8ead4..766c79a 100644
--- a/rtl/okanogan_pgc.v
+++ b/rtl/okanogan_pgc.v
@@ -74,6 +74,7 @@ module okanogan_pgc #(
   wire [1:0]   m_sel;
   wire [11:0]  bin_count;
   wire [3:0]   k;
+  wire         hold;
   wire [3:0]   shift;
   wire [15:0]  gain;
   wire [31:0]  threshold;
@@ -115,6 +116,7 @@ module okanogan_pgc #(
     .m_sel          (m_sel),
     .bin_count      (bin_count),
     .k              (k),
+    .hold           (hold),
     .shift          (shift),
     .gain           (gain),
     .threshold      (threshold),
@@ -280,6 +282,7 @@ module okanogan_pgc #(
     .set_load   (set_load),
     .set_index  (set_index),
     .k          (k),
+    .hold       (hold),
     .shift      (shift),
     .gain       (gain),
     .threshold  (threshold),
diff --git a/rtl/pgc_backend.v b/rtl/pgc_backend.v
index 3b01a79..4c36aa2 100644
--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -14,6 +14,7 @@ module pgc_backend (
   input set_load,
   input set_index,
   input [3:0] k,
+  input hold,
   input [3:0] shift,
   input [15:0] gain,
   input [31:0] threshold,
@@ -149,10 +150,12 @@ module pgc_backend (
   reg [3:0] set0_shift_q;
   reg [15:0] set0_gain_q;
   reg [31:0] set0_threshold_q;
+  reg set0_hold_q;
   reg [3:0] set1_k_q;
   reg [3:0] set1_shift_q;
   reg [15:0] set1_gain_q;
   reg [31:0] set1_threshold_q;
+  reg set1_hold_q;
 
   pgc_clock_gate u_set0_gate (
     .clk(clk),
@@ -173,6 +176,7 @@ module pgc_backend (
     set0_shift_q <= shift;
     set0_gain_q <= gain;
     set0_threshold_q <= threshold;
+    set0_hold_q <= hold;
   end
 
   always @(posedge set1_clk) begin
@@ -180,6 +184,7 @@ module pgc_backend (
     set1_shift_q <= shift;
     set1_gain_q <= gain;
     set1_threshold_q <= threshold;
+    set1_hold_q <= hold;
   end
 
   // A dump loads each stage only at its own edge, and the next dump comes two
@@ -421,6 +426,8 @@ module pgc_backend (
   wire [40:0] power = sum4({power_i_high_q[29], power_i_high_q, 10'd0}, {power_q_high_q[29], power_q_high_q, 10'd0},
     {{11{power_i_low_q[29]}}, power_i_low_q}, {{11{power_q_low_q[29]}}, power_q_low_q}, 2'b00);
   reg fade_6_q;
+  wire hold_sel = set_4_q ? set1_hold_q : set0_hold_q;
+  reg hold_6_q;
   reg [23:0] phase_6_q;
   reg [10:0] bin_6_q;
   reg first_6_q;
@@ -432,6 +439,7 @@ module pgc_backend (
     norm_y_q <= (turn & ~cmul_imag_q[40]) ? -norm_y_wide : norm_y_wide;
     quadrant_6_q <= {turn & cmul_imag_q[40], turn};
     fade_6_q <= ~end_4_q & ((power >> 9) < {9'd0, threshold_sel});
+    hold_6_q <= hold_sel & ~first_4_q;
     phase_6_q <= phase_4_q;
     bin_6_q <= bin_4_q;
     first_6_q <= first_4_q;
@@ -495,6 +503,7 @@ module pgc_backend (
   reg [1:0] quadrant_12_q;
   reg [1:0] quadrant_14_q;
   reg fade_8_q;
+  reg hold_8_q;
   reg [23:0] phase_8_q;
   reg [10:0] bin_8_q;
   reg first_8_q;
@@ -502,6 +511,7 @@ module pgc_backend (
   reg last_8_q;
   reg [39:0] y_9_q;
   reg fade_10_q;
+  reg hold_10_q;
   reg [23:0] phase_10_q;
   reg [10:0] bin_10_q;
   reg first_10_q;
@@ -509,6 +519,7 @@ module pgc_backend (
   reg last_10_q;
   reg [39:0] y_11_q;
   reg fade_12_q;
+  reg hold_12_q;
   reg [23:0] phase_12_q;
   reg [10:0] bin_12_q;
   reg first_12_q;
@@ -516,6 +527,7 @@ module pgc_backend (
   reg last_12_q;
   reg [39:0] y_13_q;
   reg fade_14_q;
+  reg hold_14_q;
   reg [23:0] phase_14_q;
   reg first_14_q;
   reg last_14_q;
@@ -527,6 +539,7 @@ module pgc_backend (
   always @(posedge stage_clk[8]) begin
     quadrant_8_q <= quadrant_6_q;
     fade_8_q <= fade_6_q;
+    hold_8_q <= hold_6_q;
     phase_8_q <= phase_6_q;
     bin_8_q <= bin_6_q;
     first_8_q <= first_6_q;
@@ -541,6 +554,7 @@ module pgc_backend (
   always @(posedge stage_clk[10]) begin
     quadrant_10_q <= quadrant_8_q;
     fade_10_q <= fade_8_q;
+    hold_10_q <= hold_8_q;
     phase_10_q <= phase_8_q;
     bin_10_q <= bin_8_q;
     first_10_q <= first_8_q;
@@ -555,6 +569,7 @@ module pgc_backend (
   always @(posedge stage_clk[12]) begin
     quadrant_12_q <= quadrant_10_q;
     fade_12_q <= fade_10_q;
+    hold_12_q <= hold_10_q;
     phase_12_q <= phase_10_q;
     bin_12_q <= bin_10_q;
     first_12_q <= first_10_q;
@@ -569,6 +584,7 @@ module pgc_backend (
   always @(posedge stage_clk[14]) begin
     quadrant_14_q <= quadrant_12_q;
     fade_14_q <= fade_12_q;
+    hold_14_q <= hold_12_q;
     phase_14_q <= phase_12_q;
     bin_14_q <= bin_12_q;
     first_14_q <= first_12_q;
@@ -590,13 +606,15 @@ module pgc_backend (
     (step_carry1[16:0] & step_high[16:0]), 1'b0};
   wire [17:0] phase_step = step_sum2 + step_carry2;
   wire [23:0] phase_sum = phase_14_q + {{6{phase_step[17]}}, phase_step};
+  // a held word keeps the stored phase, which is also written back
+  wire keep_phase = hold_14_q & fade_14_q;
   reg word_fade_q;
   reg word_end_q;
   reg [10:0] word_bin_q;
   reg word_last_q;
 
   always @(posedge stage_clk[15]) begin
-    word_phase_q <= (first_14_q | end_14_q) ? 24'd0 : phase_sum;
+    word_phase_q <= keep_phase ? phase_14_q : ((first_14_q | end_14_q) ? 24'd0 : phase_sum);
     word_fade_q <= fade_14_q;
     word_end_q <= end_14_q;
     word_bin_q <= bin_14_q;
diff --git a/rtl/pgc_regs.v b/rtl/pgc_regs.v
index 0d09c59..47d1539 100644
--- a/rtl/pgc_regs.v
+++ b/rtl/pgc_regs.v
@@ -34,6 +34,7 @@ module pgc_regs #(
   output wire [1:0]   m_sel,
   output wire [11:0]  bin_count,
   output wire [3:0]   k,
+  output wire         hold,
   output wire [3:0]   shift,
   output wire [15:0]  gain,
   output wire [31:0]  threshold,
@@ -43,7 +44,7 @@ module pgc_regs #(
 
   localparam [1:0]  OKAY     = 2'b00;
   localparam [1:0]  SLVERR   = 2'b10;
-  localparam [7:0]  REVISION = 8'd1;
+  localparam [7:0]  REVISION = 8'd2;
   localparam [7:0]  LANES_ID = LANES[7:0];
 
   reg         write_ready_q;
@@ -59,6 +60,7 @@ module pgc_regs #(
   reg  [1:0]  m_sel_q;
   reg  [11:0] bins_q;
   reg  [3:0]  k_q;
+  reg         hold_q;
   reg  [3:0]  shift_q;
   reg  [15:0] gain_q;
   reg  [31:0] threshold_q;
@@ -228,9 +230,11 @@ module pgc_regs #(
 
   always @(posedge k_clk) begin
     if (!cfg_rst_n) begin
-      k_q <= 4'd0;
+      k_q    <= 4'd0;
+      hold_q <= 1'b0;
     end else begin
-      k_q <= s_axil_wdata[3:0];
+      k_q    <= s_axil_wdata[3:0];
+      hold_q <= s_axil_wdata[8];
     end
   end
 
@@ -298,7 +302,7 @@ module pgc_regs #(
       8'h0C: read_value = drop_count;
       8'h10: read_value = {30'd0, m_sel_q};
       8'h14: read_value = {20'd0, bins_q};
-      8'h18: read_value = {28'd0, k_q};
+      8'h18: read_value = {23'd0, hold_q, 4'd0, k_q};
       8'h1C: read_value = {28'd0, shift_q};
       8'h20: read_value = {16'd0, gain_q};
       8'h24: read_value = threshold_q;
@@ -342,6 +346,7 @@ module pgc_regs #(
   assign m_sel      = m_sel_q;
   assign bin_count  = bins_q;
   assign k          = k_q;
+  assign hold       = hold_q;
   assign shift      = shift_q;
   assign gain       = gain_q;
   assign threshold  = threshold_q;
