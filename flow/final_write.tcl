# Final layout with the last setup misses mended, and its extracted timing

set input_db 6_1_fill.odb
source [file join [file dirname [info script]] setup_corners.tcl]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Mend the last setup misses on the extracted wires by threshold voltage alone. An RVT, LVT and SLVT
# cell of one function share their layout but for the implant, so the wires and the extraction stay
# valid and no net is routed again.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
puts [format "Final: extracted setup %.1f ps, hold %.1f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }] \
  [expr { [sta::worst_slack_cmd min] * 1e12 }]]
# The global router is started in incremental mode first, since a cell swap in a session where it
# never ran stops OpenROAD in GlobalRouter::addDirtyNet
if { [sta::worst_slack_cmd max] < 0 } {
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100
}
set swaps [open $build_dir/reports/vt_swaps.txt w]
set swap_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    puts $swaps [list $name [dict get $masters_before $name] [[$inst getMaster] getName]]
    incr swap_count
  }
}
close $swaps
puts [format "Final: %d threshold-voltage swaps, setup %.1f ps, hold %.1f ps after" $swap_count \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build_dir/6_final.v

set report [open $build_dir/reports/final_metrics.txt w]
puts $report [format "setup_worst_slack_ps %.1f" [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts $report [format "setup_tns_ps %.1f" [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
puts $report [format "hold_worst_slack_ps %.1f" [expr { [sta::worst_slack_cmd min] * 1e12 }]]
close $report
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
