diff --git a/rtl/pgc_backend.v b/rtl/pgc_backend.v
index 4c36aa2..1b6dd22 100644
--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -244,8 +244,13 @@ module pgc_backend (
   end
 
   // state banks
+  // A held word (HOLD of its set, fade flag set, not a first dump) leaves
+  // its bin's state as it was: neither bank is enabled for its write.
   reg [10:0] bin_14_q;
   reg end_14_q;
+  reg fade_14_q;
+  reg hold_14_q;
+  wire keep_phase = hold_14_q & fade_14_q;
   reg [23:0] word_phase_q;
   reg [39:0] y_15_q;
   wire [127:0] bank_data;
@@ -255,7 +260,7 @@ module pgc_backend (
     for (b = 0; b < 2; b = b + 1) begin : g_state
       localparam [0:0] BANK = b;
       wire read_here = accept & ~dq_first & ~dq_end & (dq_bin[0] == BANK);
-      wire write_here = valid_q[14] & ~end_14_q & (bin_14_q[0] == BANK);
+      wire write_here = valid_q[14] & ~end_14_q & ~keep_phase & (bin_14_q[0] == BANK);
       wire capture = valid_q[1] & ~first_0_q & ~end_0_q & (bin_0_q[0] == BANK);
       wire capture_clk;
       wire [63:0] read_data;
@@ -526,8 +531,6 @@ module pgc_backend (
   reg end_12_q;
   reg last_12_q;
   reg [39:0] y_13_q;
-  reg fade_14_q;
-  reg hold_14_q;
   reg [23:0] phase_14_q;
   reg first_14_q;
   reg last_14_q;
@@ -606,8 +609,7 @@ module pgc_backend (
     (step_carry1[16:0] & step_high[16:0]), 1'b0};
   wire [17:0] phase_step = step_sum2 + step_carry2;
   wire [23:0] phase_sum = phase_14_q + {{6{phase_step[17]}}, phase_step};
-  // a held word keeps the stored phase, which is also written back
-  wire keep_phase = hold_14_q & fade_14_q;
+  // a held word carries the stored phase
   reg word_fade_q;
   reg word_end_q;
   reg [10:0] word_bin_q;
diff --git a/rtl/pgc_regs.v b/rtl/pgc_regs.v
index 47d1539..1daef09 100644
--- a/rtl/pgc_regs.v
+++ b/rtl/pgc_regs.v
@@ -44,7 +44,7 @@ module pgc_regs #(
 
   localparam [1:0]  OKAY     = 2'b00;
   localparam [1:0]  SLVERR   = 2'b10;
-  localparam [7:0]  REVISION = 8'd2;
+  localparam [7:0]  REVISION = 8'd3;
   localparam [7:0]  LANES_ID = LANES[7:0];
 
   reg         write_ready_q;
