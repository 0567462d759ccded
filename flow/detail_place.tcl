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

# Buffer every port at its pin and legalize. An input pin drives its own buffer alone, so that a
# partition's view gives the top the true pin load rather than the whole net behind the pin, and
# repair may neither remove nor move that buffer. The clock pin drives the root gates instead.
estimate_parasitics -placement
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0 \
      || [llength [$net getITerms]] == 0 } {
    continue
  }
  # Buffer by hand the inputs that buffer_ports leaves out, such as the scan enable
  set loads [$net getITerms]
  if { [llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] input_$name]
    set output [odb::dbNet_create $block input_${name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set loads [$net getITerms]
  }
  set buffer [[lindex $loads 0] getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  $net setDoNotTouch 1
  lappend input_buffers $buffer
}
puts "Place: [llength $input_buffers] input buffers at their pins"
repair_design
detailed_placement -max_displacement [list $reach_x $reach_y]
foreach buffer $input_buffers {
  $buffer setPlacementStatus FIRM
}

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

# Stop a decision that lost the sticky-bit respin's spare flop
if { $level eq "ifd_decision" } {
  source $flow_dir/scan_reorder.tcl
  check_sticky_pair $block
}

write_db $build_dir/3_place.odb
