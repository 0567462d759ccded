--- a/rtl/lane/ifd_lane.sv
+++ b/rtl/lane/ifd_lane.sv
@@ -1,4 +1,4 @@
-// Receive lane
+// Receive lane, rounding respin (round half up)
 
 module ifd_lane #(
   parameter int CORRELATORS = 4
@@ -88,11 +88,9 @@
   logic [29:0] wideband [CORRELATORS];
   logic        round_carry_i;
   logic        round_carry_q;
-  // Guard bits stay as named nets for the rounding respin
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Guard bits, carried into the scaling adders
   (* keep *) logic est_guard_i;
   (* keep *) logic est_guard_q;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic signed [17:0] estimate_i [4];
   logic signed [17:0] estimate_q [4];
   logic        cancel_write_valid;
@@ -290,14 +288,9 @@
     );
   end
 
-  // Rounding carry-in of the scaling adders, tied low in this revision
-  TIELOx1_ASAP7_75t_R u_round_tie_i (
-    .L (round_carry_i)
-  );
-
-  TIELOx1_ASAP7_75t_R u_round_tie_q (
-    .L (round_carry_q)
-  );
+  // Round the estimate half up by carrying in the guard bits
+  assign round_carry_i = est_guard_i;
+  assign round_carry_q = est_guard_q;
 
   // Channel estimate from correlator 0, which takes the cancel hypothesis
   ifd_lane_estimate u_estimate (
