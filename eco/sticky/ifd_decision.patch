--- a/rtl/decision/ifd_decision.sv
+++ b/rtl/decision/ifd_decision.sv
@@ -1,4 +1,4 @@
-// Decision partition
+// Decision partition, sticky-bit respin
 
 module ifd_decision #(
   parameter int CORRELATORS = 4
@@ -374,8 +374,9 @@
                        || (res_valid_q != 4'h0 && res_kind_q != 4'h0 && res_kind_q != 4'hF)
                        || (res_valid_q != 4'h0 && res_last_q != 4'h0 && res_last_q != 4'hF);
 
-  // Register the status word, leaving the spare bits tied low
+  // Register the status word, leaving bits 31 and 30 tied low
   logic [28:0] status;
+  logic        limit_sticky;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -392,6 +393,15 @@
     end
   end
 
-  assign stat_word = {3'b000, status};
+  // Hold the iteration-limit flag until a core reset
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      limit_sticky <= 1'b0;
+    end else if (last_limit) begin
+      limit_sticky <= 1'b1;
+    end
+  end
+
+  assign stat_word = {2'b00, limit_sticky, status};
 
 endmodule
