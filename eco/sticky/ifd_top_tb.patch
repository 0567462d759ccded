--- a/tb/ifd_top_tb.sv
+++ b/tb/ifd_top_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Top-level testbench
+// Top-level testbench, respin
 
 module ifd_top_tb;
 
@@ -944,14 +944,27 @@
     end
   end
 
+  // Expect status bit 29 when any completed round since the last core reset ended at the limit
+  function automatic logic sticky_expected(input int frames);
+    logic sticky;
+
+    sticky = 1'b0;
+    for (int r = 0; r < frames; r++) begin
+      sticky = sticky || int'(symbol_headers[r][12:9]) == case_limit;
+    end
+    return sticky;
+  endfunction
+
   // Check the status word and control register at the end
   task automatic check_final_status();
     logic [15:0] control;
     logic [15:0] status_low;
     logic [15:0] status_high;
+    logic [15:0] status_again;
     logic [31:0] status;
     logic [63:0] header;
     logic        limit_hit;
+    logic        sticky;
 
     ring_read(7'h01, control);
     ring_read(7'h02, status_low);
@@ -963,12 +976,78 @@
     end
     header = (symbol_frames > 0) ? symbol_headers[symbol_frames - 1] : 64'd0;
     limit_hit = (symbol_frames > 0) && (int'(header[12:9]) == case_limit);
+    sticky = sticky_expected(symbol_frames);
     if (status[2:0] !== 3'd0 || status[6:3] !== header[12:9] || status[22:7] !== header[28:13] ||
         status[26:23] !== 4'(symbol_frames) || status[27] !== 1'b0 || status[28] !== limit_hit ||
-        status[31:29] !== 3'd0) begin
-      fail($sformatf("status word %08h after %0d rounds: expected idle, cancels %0d, mask %04h, limit %0d",
-                     status, symbol_frames, header[12:9], header[28:13], limit_hit));
+        status[29] !== sticky || status[31:30] !== 2'd0) begin
+      fail($sformatf("status word %08h after %0d rounds: expected idle, cancels %0d, mask %04h, limit %0d, sticky %0d",
+                     status, symbol_frames, header[12:9], header[28:13], limit_hit, sticky));
+    end
+
+    // Read the high half again, since a read must not clear the sticky bit
+    ring_read(7'h03, status_again);
+    if (status_again !== status_high) begin
+      fail($sformatf("status high %04h on a second read, %04h on the first", status_again, status_high));
+    end
+    $display("cycle %0d: status word %08h, bit 29 at %0d on two reads", cycle, status, status[29]);
+  endtask
+
+  // Poll the status during traffic and check the first read that shows bit 29
+  task automatic watch_sticky_reads();
+    logic [15:0] value;
+    int          reads;
+
+    reads = 0;
+    while (!traffic_done) begin
+      ring_read(7'h03, value);
+      reads++;
+      if (value[13]) begin
+        if (!value[12] || value[10:7] == 4'd0) begin
+          fail($sformatf("status high %04h: bit 29 seen without bit 28 and a completed round", value));
+        end
+        $display("cycle %0d: status bit 29 first read as set, together with bit 28 and round count %0d (read %0d)",
+                 cycle, value[10:7], reads);
+        return;
+      end
     end
+    fail("status bit 29 never read as set during the traffic of the sticky test");
+  endtask
+
+  // Hold status bit 29 through a ring reset, then clear it with a core reset
+  task automatic sticky_resets();
+    logic [15:0] held;
+    logic [15:0] value;
+
+    ring_read(7'h03, held);
+    if (!held[13]) begin
+      fail($sformatf("status high %04h: the sticky test needs bit 29 set before the resets", held));
+    end
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_reset_assert = ring_cycle;
+    ring_reset_release = NEVER;
+    reset_registers();
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    ring_reset_release = ring_cycle;
+    repeat (30) @(negedge ring_clk);
+    ring_read(7'h03, value);
+    if (value !== held) begin
+      fail($sformatf("status high %04h after a ring reset alone, %04h before it", value, held));
+    end
+    $display("cycle %0d: status high %04h after a ring reset alone, bit 29 kept", cycle, value);
+
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (20) @(negedge clk);
+    rst_n = 1'b1;
+    ring_wait_transfer("after the core reset of the sticky test");
+    repeat (30) @(negedge ring_clk);
+    ring_read(7'h03, value);
+    if (value[13] !== 1'b0) begin
+      fail($sformatf("status high %04h after a core reset: bit 29 not cleared", value));
+    end
+    $display("cycle %0d: status high %04h after a core reset, bit 29 cleared", cycle, value);
   endtask
 
   // Run sequence
@@ -1028,6 +1107,9 @@
           $display("cycle %0d: configuration transfer after the core reset complete", cycle);
         end
       end
+      "sticky": begin
+        watch_sticky_reads();
+      end
       "ring_rst": begin
         // Start at the first beat. The reset and its release take about 150 core cycles, and the pilot beat
         // after the release must still fall inside the 180 beats of the config case's first symbol.
@@ -1061,6 +1143,9 @@
              cycle, words_checked, symbol_frames, readout_frames);
     repeat (TAIL_CYCLES) @(negedge clk);
     check_final_status();
+    if (test_name == "sticky") begin
+      sticky_resets();
+    end
     $display("top bench: %0d beats taken, %0d stall cycles, %0d ring bytes checked", beats_taken, pilot_stalls,
              ring_bytes_checked);
 
