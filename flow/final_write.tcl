# Final netlist, DEF and extracted timing

set input_db 6_final.odb
source [file join [file dirname [info script]] setup_corners.tcl]
set block [ord::get_db_block]
write_def $build_dir/6_final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build_dir/6_final.v

# Time both corners on the extracted wires, which the swaps leave valid
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [open $build_dir/reports/final_metrics.txt w]
puts $report [format "setup_worst_slack_ps %.1f" [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts $report [format "setup_tns_ps %.1f" [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
puts $report [format "hold_worst_slack_ps %.1f" [expr { [sta::worst_slack_cmd min] * 1e12 }]]
close $report
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
