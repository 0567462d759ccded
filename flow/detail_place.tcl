# Scan chains, detailed placement and spares

set input_db 3_gpl.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Free the scan and test enables, which the SDC holds constant, so that repair buffers their nets too
unset_case_analysis [get_ports {scan_en test_mode}]

# Let legalization carry repair buffers out from under the largest macro, since repair places them on
# the straight line of a net that crosses a partition
set reach_x 27
set reach_y 27
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set reach_x [expr { max($reach_x, int(ceil([ord::dbu_to_microns [$master getWidth]] / 2 + 5))) }]
    set reach_y [expr { max($reach_y, int(ceil([ord::dbu_to_microns [$master getHeight]] / 2 + 5))) }]
  }
}
puts "Legalization reach $reach_x x $reach_y um"

# Buffer every output at its pin and legalize
estimate_parasitics -placement
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
detailed_placement -max_displacement [list $reach_x $reach_y]

# Stitch the chains and buffer the scan nets, which can run from a port across the die. The scan
# enable, test mode and reset trees are built here with a third of the slew limit in hand, since the
# routed wires are longer than the placement estimate and later repair sees only estimates too.
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# Legalize, win back the setup that legalization cost, then legalize again
detailed_placement -max_displacement [list $reach_x $reach_y]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_design
detailed_placement -max_displacement [list $reach_x $reach_y]

# Add the spare groups around the final cells and legalize them, then buffer the scan enable and
# clock leaves that the spare flops joined
source $flow_dir/spares.tcl
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_place.odb
