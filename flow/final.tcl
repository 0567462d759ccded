# Fill, final views and extracted timing

set input_db 5_4_eco.odb
source [file join [file dirname [info script]] setup_corners.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Rename every net that shares its name with an instance, since a SPEF reader takes NAME:N for a pin
# of that instance rather than a node of the net
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
  }
}

# Fill the rows and connect the supplies of every new cell
filler_placement {DECAPx10_ASAP7_75t_* DECAPx4_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_antennas

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build_dir/6_final.v

# Extract once, since the kit has one set of rules, and time both corners on it
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Read the constraints again, so the port budgets count from a register chosen on the extracted tree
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
