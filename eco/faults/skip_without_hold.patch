deliberate test bug: the state write is skipped for every faded word, with HOLD set or not.
It is planted in the patched copy of revision 3 (build/eco3/src) by the sign-off faults check, which expects the testbench to fail.

--- a/rtl/pgc_backend.v
+++ b/rtl/pgc_backend.v
@@ -260,7 +260,7 @@ module pgc_backend (
     for (b = 0; b < 2; b = b + 1) begin : g_state
       localparam [0:0] BANK = b;
       wire read_here = accept & ~dq_first & ~dq_end & (dq_bin[0] == BANK);
-      wire write_here = valid_q[14] & ~end_14_q & ~keep_phase & (bin_14_q[0] == BANK);
+      wire write_here = valid_q[14] & ~end_14_q & ~fade_14_q & (bin_14_q[0] == BANK);
       wire capture = valid_q[1] & ~first_0_q & ~end_0_q & (bin_0_q[0] == BANK);
       wire capture_clk;
       wire [63:0] read_data;
