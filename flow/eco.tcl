# Timing ECO on the routed database

set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set input_db $eco_input.odb
source [file join [file dirname [info script]] setup_corners.tcl]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_input.spef
}

# Read the constraints after the wires, since the port budgets count from the register whose clock
# arrives nearest the mean, and that choice needs the extracted tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Note every cell's master and place, and every net's pins, to find what the repair and the SRAM
# clock taps touch
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Set each SRAM's clock 20 to 30 ps ahead of its registers on the extracted wires, since the tap that
# the clock tree stage chose on placement estimates moves by tens of ps once the tree is routed. An
# early SRAM gets BUFx2 stages ahead of its own buffer. Their count comes from the stage's delay at
# the slow corner (18 ps into a BUFx4), because a net whose pins change loses its extracted wire and
# a new timing would read too early. A late SRAM gets a BUFx12 as its own buffer.
source [file join [file dirname [info script]] clock_tools.tcl]
sta::worst_slack_cmd max
set register_times [register_arrivals]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stage_delay_ps 18.0
set sram_changes 0
foreach sram [$block getInsts] {
  if { ![string match fakeram* [[$sram getMaster] getName]] } {
    continue
  }
  set near {}
  foreach name [macro_neighbours [get_cells [$sram getName]]] {
    if { [dict exists $register_times $name] } {
      lappend near [dict get $register_times $name]
    }
  }
  if { [llength $near] == 0 } {
    set near [dict values $register_times]
  }
  set own_buffer [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
  set lead [expr { [mean_of $near] - [pin_arrival [get_pins [$sram getName]/clk]] }]
  set stages [expr { $lead > 30.0 ? min(4, int(round(($lead - 25.0) / $stage_delay_ps))) : 0 }]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set input [$own_buffer findITerm A]
    set tap [$input getNet]
    set delay [odb::dbInst_create $block $delay_master [$own_buffer getName]_delay_$stage]
    $delay setLocation {*}[$own_buffer getLocation]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block [$own_buffer getName]_delay_$stage]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
  }
  set upsized 0
  if { $lead < 20.0 && [[$own_buffer getMaster] getName] ne "BUFx12_ASAP7_75t_R" } {
    $own_buffer swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
    set upsized 1
  }
  if { $stages > 0 || $upsized } {
    incr sram_changes
  }
  puts [format "ECO: SRAM %s clock lead %.1f ps, %d delay stages (about %.1f ps), own buffer %s" \
    [$sram getName] $lead $stages [expr { $lead - $stages * $stage_delay_ps }] [[$own_buffer getMaster] getName]]
}

# Time both corners on the extracted wires
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "ECO: extracted slack before, setup %.1f ps, hold %.1f ps" [expr { $setup_slack * 1e12 }] [expr { $hold_slack * 1e12 }]]
if { $setup_slack >= 0 && $hold_slack >= 0 && [sta::max_slew_violation_count] == 0 && $sram_changes == 0 } {
  puts "ECO: nothing to repair"
  write_db $build_dir/$eco_output.odb
  exit
}

# Buffer each input that reaches logic other than a register or buffer, since sign-off wants a
# buffer between a port and logic, and repair can take the one that placement gave
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [get_clocks -quiet [$bterm getName]] ne "" } {
    continue
  }
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend loads $iterm
    set master [[$iterm getInst] getMaster]
    if { ![$master isSequential] && ![$master isBlock] && ![regexp {^BUF} [$master getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  if { [llength $loads] > 8 } {
    puts "ECO: [$bterm getName] reaches logic on a net of [llength $loads] loads, left unbuffered"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  incr port_buffers
}
puts "ECO: $port_buffers input ports buffered"

# Repair the slews that the routed wires brought, with the scan and test enables freed so that their
# nets are repaired too, then setup with a margin for the reroute
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold repair frees the scan and test enables, as the earlier stages do, and may not spend setup slack
# here, since a setup miss made at this stage stays. The margin covers the reroute and the shift of the
# mean clock arrival that the port budgets count from.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Count the nets whose pins changed or whose cells moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]) } {
    dict set touched [$net getName] $net
  }
}
puts "ECO: [dict size $touched] nets touched"

# Rip up every signal wire and route again from a new global route. Routing only the touched nets
# stopped the top with DRT-1231 on a pin beside new hold buffers whose net was untouched, and the
# incremental global route stopped the decision with GRT-0232.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion_eco.rpt -verbose

# Route in detail
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
write_db $build_dir/$eco_output.odb
