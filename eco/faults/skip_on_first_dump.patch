deliberate test bug: the state write is also skipped for a faded first dump, so the next word of the bin starts from a stale state.
It is planted in the patched copy of revision 3 (build/eco3/src) by the sign-off faults check, which expects the testbench to fail.

--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -250,6 +250,7 @@ module pgc_backend (
   reg end_14_q;
   reg fade_14_q;
   reg hold_14_q;
+  reg first_14_q;
   wire keep_phase = hold_14_q & fade_14_q;
   reg [23:0] word_phase_q;
   reg [39:0] y_15_q;
@@ -260,7 +261,7 @@ module pgc_backend (
     for (b = 0; b < 2; b = b + 1) begin : g_state
       localparam [0:0] BANK = b;
       wire read_here = accept & ~dq_first & ~dq_end & (dq_bin[0] == BANK);
-      wire write_here = valid_q[14] & ~end_14_q & ~keep_phase & (bin_14_q[0] == BANK);
+      wire write_here = valid_q[14] & ~end_14_q & ~(fade_14_q & (hold_14_q | first_14_q)) & (bin_14_q[0] == BANK);
       wire capture = valid_q[1] & ~first_0_q & ~end_0_q & (bin_0_q[0] == BANK);
       wire capture_clk;
       wire [63:0] read_data;
@@ -532,7 +533,6 @@ module pgc_backend (
   reg last_12_q;
   reg [39:0] y_13_q;
   reg [23:0] phase_14_q;
-  reg first_14_q;
   reg last_14_q;
 
   always @(posedge stage_clk[7]) begin
