--- a/tb/ifd_decision_tb.sv
+++ b/tb/ifd_decision_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Decision testbench
+// Decision testbench, sticky-bit respin
 
 module ifd_decision_tb;
 
@@ -202,6 +202,11 @@
   int            finish_phase = 0;
   longint        finish_count = 0;
 
+  logic [31:0]   status_previous = '0;
+  logic          end_reset = 1'b0;
+  longint        end_reset_cycle = 0;
+  int            sticky_rises = 0;
+
   // Load the case
   initial begin
     if (!$value$plusargs("case=%s", case_dir)) begin
@@ -250,25 +255,52 @@
     logic [3:0]  iterations;
     logic [15:0] detected;
     logic        limit_hit;
+    logic        sticky;
 
     rounds = sym_frames_out;
     header = (rounds > 0) ? symbol_headers[rounds - 1] : 64'd0;
     iterations = header[12:9];
     detected = header[28:13];
     limit_hit = (rounds > 0) && (int'(iterations) == round_limits[rounds - 1]);
+    sticky = 1'b0;
+    for (int r = 0; r < rounds; r++) begin
+      sticky = sticky || int'(symbol_headers[r][12:9]) == round_limits[r];
+    end
     if (stat_word[6:3] !== iterations || stat_word[22:7] !== detected || stat_word[26:23] !== 4'(rounds) ||
-        stat_word[27] !== 1'b0 || stat_word[28] !== limit_hit || stat_word[31:29] !== 3'd0) begin
-      fail($sformatf("status word %08h after %0d rounds: expected cancels %0d, mask %04h, rounds %0d, limit %0d",
-                     stat_word, rounds, iterations, detected, rounds % 16, limit_hit));
+        stat_word[27] !== 1'b0 || stat_word[28] !== limit_hit || stat_word[29] !== sticky ||
+        stat_word[31:30] !== 2'd0) begin
+      fail($sformatf("status word %08h after %0d rounds: expected cancels %0d, mask %04h, rounds %0d, limit %0d, sticky %0d",
+                     stat_word, rounds, iterations, detected, rounds % 16, limit_hit, sticky));
     end
     if (idle && stat_word[2:0] !== 3'd0) begin
       fail($sformatf("status word %08h: round, report or sweep still shown running when idle", stat_word));
     end
   endtask
 
+  // Follow status bit 29 in every cycle
+  task automatic watch_sticky();
+    longint start;
+
+    start = end_reset ? end_reset_cycle : reset_cycle;
+    if (reset_phase == 1 || end_reset) begin
+      if (cycle >= start + 3 && stat_word !== 32'd0) begin
+        fail($sformatf("status word %08h while the core reset is asserted", stat_word));
+      end
+    end else if (stat_word[29] !== (status_previous[29] | stat_word[28])) begin
+      fail($sformatf("status bit 29 went from %0d to %0d with bit 28 at %0d, outside a core reset",
+                     status_previous[29], stat_word[29], stat_word[28]));
+    end
+    if (stat_word[29] === 1'b1 && status_previous[29] !== 1'b1) begin
+      sticky_rises++;
+      $display("cycle %0d: status bit 29 set, in the same cycle as bit 28 and round count %0d", cycle,
+               stat_word[26:23]);
+    end
+    status_previous = stat_word;
+  endtask
+
   // Reset in mid-traffic and replay the case
   task automatic assert_test_reset(input string where);
-    $display("cycle %0d: core reset asserted %s", cycle, where);
+    $display("cycle %0d: core reset asserted %s, status bit 29 at %0d", cycle, where, stat_word[29]);
     rst_n = 1'b0;
     reset_done = 1'b1;
     reset_phase = 1;
@@ -634,6 +666,17 @@
     last_event = cycle;
   endtask
 
+  task automatic pass_bench();
+    $display("decision bench: %0d commands, %0d cancel passes, %0d symbol frames, %0d read-out frames",
+             commands, cancels, sym_frames_out, readout_frames);
+    $display("decision bench: status bit 29 set %0d times", sticky_rises);
+    if (turnaround_worst >= 0) begin
+      $display("FIGURE turnaround_cycles %0d", turnaround_worst);
+    end
+    $display("BENCH PASS");
+    $finish;
+  endtask
+
   // End of case, final checks and the lockstep check
   task automatic finish_control();
     case (finish_phase)
@@ -660,13 +703,41 @@
           if (stat_word[27] !== 1'b1) begin
             fail("lane lockstep error not shown in status bit 27 after lanes disagreed on res_valid");
           end
-          $display("decision bench: %0d commands, %0d cancel passes, %0d symbol frames, %0d read-out frames",
-                   commands, cancels, sym_frames_out, readout_frames);
-          if (turnaround_worst >= 0) begin
-            $display("FIGURE turnaround_cycles %0d", turnaround_worst);
+          if (test_name == "sticky") begin
+            if (sticky_rises == 0 || stat_word[29] !== 1'b1 || stat_word[28] !== 1'b0) begin
+              fail($sformatf("status word %08h: the sticky test needs bit 29 set by an earlier round and bit 28 clear",
+                             stat_word));
+            end
+            $display("cycle %0d: bit 29 still set after later rounds that ended below the limit, core reset asserted",
+                     cycle);
+            rst_n = 1'b0;
+            end_reset = 1'b1;
+            end_reset_cycle = cycle;
+            finish_phase = 3;
+            finish_count = RESET_CYCLES;
+          end else begin
+            pass_bench();
+          end
+        end
+        finish_count--;
+      end
+      3: begin
+        if (finish_count == 0) begin
+          rst_n = 1'b1;
+          end_reset = 1'b0;
+          finish_phase = 4;
+          finish_count = CLEAR_CYCLES;
+          $display("cycle %0d: core reset released", cycle);
+        end
+        finish_count--;
+      end
+      4: begin
+        if (finish_count == 0) begin
+          if (stat_word[29] !== 1'b0) begin
+            fail($sformatf("status word %08h: bit 29 not cleared by the core reset", stat_word));
           end
-          $display("BENCH PASS");
-          $finish;
+          $display("cycle %0d: status bit 29 cleared by the core reset", cycle);
+          pass_bench();
         end
         finish_count--;
       end
@@ -686,6 +757,7 @@
                        cycle - last_event, cmd_index + 1, rpt_index + 1));
       end
       reset_control();
+      watch_sticky();
       if (reset_phase == 0) begin
         watch_commands();
         watch_reports();
