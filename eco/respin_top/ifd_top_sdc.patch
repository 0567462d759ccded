--- a/constraints/ifd_top_func.sdc
+++ b/constraints/ifd_top_func.sdc
@@ -21,9 +21,10 @@
 # Tied partition outputs
 # Hold the partition outputs that are tied low at their value. A partition's timing view gives a
 # tied output no arc, so the register or partition pin behind it would see no arrival. The lanes
-# never use result bit 31, and the decision keeps status bits 29 to 31 as spares.
+# never use result bit 31, and the decision keeps status bits 30 and 31 as spares. Status bit 29
+# is the sticky limit flag in this revision, driven from a register, so it is timed.
 set_case_analysis 0 [get_pins {u_lane0/res_data[31] u_lane1/res_data[31] u_lane2/res_data[31] u_lane3/res_data[31]}]
-set_case_analysis 0 [get_pins {u_decision/stat_word[29] u_decision/stat_word[30] u_decision/stat_word[31]}]
+set_case_analysis 0 [get_pins {u_decision/stat_word[30] u_decision/stat_word[31]}]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/ifd_top_shift.sdc
+++ b/constraints/ifd_top_shift.sdc
@@ -21,9 +21,10 @@
 # Tied partition outputs
 # Hold the partition outputs that are tied low at their value. A partition's timing view gives a
 # tied output no arc, so the register or partition pin behind it would see no arrival. The lanes
-# never use result bit 31, and the decision keeps status bits 29 to 31 as spares.
+# never use result bit 31, and the decision keeps status bits 30 and 31 as spares. Status bit 29
+# is the sticky limit flag in this revision, driven from a register, so it is timed.
 set_case_analysis 0 [get_pins {u_lane0/res_data[31] u_lane1/res_data[31] u_lane2/res_data[31] u_lane3/res_data[31]}]
-set_case_analysis 0 [get_pins {u_decision/stat_word[29] u_decision/stat_word[30] u_decision/stat_word[31]}]
+set_case_analysis 0 [get_pins {u_decision/stat_word[30] u_decision/stat_word[31]}]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
