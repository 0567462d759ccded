# Timing ECO on the routed database

set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set input_db $eco_input.odb
source [file join [file dirname [info script]] setup_corners.tcl]
set block [ord::get_db_block]

# Drop the route guides, which the round rebuilds after its repairs anyway. With the guides of the
# previous round loaded, repair_timing crashed OpenROAD in the decision's second round (signal 11 in
# grt::GlobalRouter::addDirtyNet, from a pin swap and then from a threshold-voltage swap).
foreach net [$block getNets] {
  $net clearGuides
}
foreach corner [dict keys $kit_corners] {
  read_spef -corner $corner $build_dir/$eco_input.spef
}

# Read the constraints after the wires, since the port budgets count from the register whose clock
# arrives nearest the mean, and that choice needs the extracted tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Release the status bit that the sticky-bit respin drives, which the base constraints hold at 0, so
# that its paths are repaired on the respun decision's view
if { [string match *_respin* [dict keys $kit_corners]] } {
  foreach pin [get_pins -quiet {u_decision/stat_word[29]}] {
    unset_case_analysis $pin
    puts "ECO: [get_full_name $pin] released for the respin corners"
  }
}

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

source [file join [file dirname [info script]] clock_tools.tcl]

# Balance the tree's branches on the extracted wires. The clock tree stage balances the ungated
# registers against the clock gates' branches with chains of delay buffers, on its placement
# estimate. In the top of the second clean build the routed ungated branch came 39 ps after the mean
# of the core clock's registers (449 registers, against 2,655 behind clock gates at -6 ps), and the
# port registers, nearly all ungated, stood up to 54 ps from the mean. The branch read +22.4 ps on
# the first extraction and +32.9 ps on the second, since each reroute moved it later. A branch of 20
# registers or more below such a chain that lies more than 20 ps after the mean loses as many of the
# chain's buffers as bring its mean nearest the core mean. Arrivals are midway between early and late
# at the slow corner, as the port budgets' helper that the constraints source measures them.

# Registers below a buffer's output through buffers alone, or "" where a clock gate or other cell
# hangs below it
proc buffer_registers { inst } {
  set found {}
  set frontier [list [[$inst findITerm Y] getNet]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set load [$iterm getInst]
        if { [regexp {(^|/)clkload} [$load getName]] } {
          # The tree builder's dummy loads, which drive nothing
          continue
        }
        if { [regexp {^BUF} [[$load getMaster] getName]] } {
          if { [[$load findITerm Y] getNet] ne "NULL" } {
            lappend next [[$load findITerm Y] getNet]
          }
        } elseif { [[$load getMaster] isBlock] } {
          # A macro's clock pin moves with the branch, and the SRAM step below sets its tap again
          continue
        } elseif { [[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" \
          && ![string match ICG* [[$load getMaster] getName]] } {
          lappend found [$load getName]
        } else {
          return ""
        }
      }
    }
    set frontier $next
  }
  return $found
}

set branch_changes 0
if { [catch { ::clock_arrival::measure clk } measured] } {
  error "ECO: the clock arrivals could not be measured: $measured"
}
set branch_times [dict create]
dict for {pin corners} [lindex $measured 1] {
  if { [dict exists $corners slow] } {
    dict set branch_times [[sta::sta_to_db_inst [$pin instance]] getName] [expr { [dict get $corners slow] * 1e12 }]
  }
}
if { [dict size $branch_times] == 0 } {
  error "ECO: no register of clk has an arrival at the slow corner"
}
set branch_count [dict size $branch_times]
set branch_mean [mean_of [dict values $branch_times]]

# Take each chain of delay buffers from its last buffer upwards
foreach inst [$block getInsts] {
  if { ![regexp {(^|/)delaybuf_} [$inst getName]] || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL" } {
    continue
  }
  set last 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [regexp {(^|/)delaybuf_} [[$iterm getInst] getName]] } {
      set last 0
    }
  }
  set registers [buffer_registers $inst]
  if { !$last || [llength $registers] < 20 } {
    continue
  }
  set times {}
  foreach name $registers {
    if { [dict exists $branch_times $name] } {
      lappend times [dict get $branch_times $name]
    }
  }
  if { [llength $times] < 20 } {
    continue
  }
  set count [llength $times]
  set offset [expr { [mean_of $times] - $branch_mean }]
  if { $offset <= 20.0 } {
    puts [format "ECO: clock branch below %s: %d registers %+.1f ps from the mean %.1f ps, kept" \
      [$inst getName] $count $offset $branch_mean]
    continue
  }

  # Delay buffers that drive this branch alone, nearest the registers first
  set chain [list $inst]
  while { 1 } {
    set input_net [[[lindex $chain end] findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {(^|/)delaybuf_} [[$driver getInst] getName]] \
      || [llength [$input_net getITerms]] != 2 } {
      break
    }
    lappend chain [$driver getInst]
  }

  # Keep the count of buffers taken out that brings the branch nearest the mean
  set best_count 0
  set best_offset $offset
  set gain 0.0
  set index 0
  foreach buffer $chain {
    incr index
    set gain [expr { $gain + [pin_arrival [get_pins [$buffer getName]/Y]] - [pin_arrival [get_pins [$buffer getName]/A]] }]
    set after [expr { $offset - $gain * (1.0 - double($count) / $branch_count) }]
    if { abs($after) < abs($best_offset) - 5.0 } {
      set best_count $index
      set best_offset $after
    }
  }

  # Move each chosen buffer's loads to its input net
  set root_name [$inst getName]
  foreach buffer [lrange $chain 0 [expr { $best_count - 1 }]] {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  incr branch_changes $best_count
  puts [format "ECO: clock branch below %s: %d registers %+.1f ps from the mean %.1f ps of %d, %d of its %d delay buffers taken out, about %+.1f ps now" \
    $root_name $count $offset $branch_mean $branch_count $best_count [llength $chain] $best_offset]
}
puts "ECO: $branch_changes delay buffers taken out of clock branches"

sta::worst_slack_cmd max
set register_times [register_arrivals]
set clock_changes $branch_changes

# Latest arrival at a net's driver pin
proc net_arrival { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# The net below the clock gate or root that drives a clock net, through buffers
proc gate_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Every net below a gate net through buffers alone
proc buffer_tree { net } {
  set nets [list $net]
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      foreach iterm [$item getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]] } {
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" && [$out getSigType] eq "CLOCK" } {
            lappend nets $out
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Set each SRAM's clock 20 to 30 ps ahead of its registers on the extracted wires, since the lead
# chosen on placement estimates moves once the tree is routed, and size a partition's free branch to
# its gated branch
source $flow_dir/clock_build.tcl
source $flow_dir/eco_clock.tcl
incr clock_changes [eco_sram_leads $block $register_times 20.0 30.0]
if { [info exists free_trunk_masters] } {
  incr clock_changes [eco_free_branch $block $free_trunk_masters]
}

# Move the top's port registers that sit more than 25 ps from the mean onto a leaf near them whose
# registers arrive nearer the mean, below the same gate. Sign-off holds them within 50 ps of the mean,
# and extraction spreads the top's tree far more than the clock tree stage's estimate. A leaf's new
# arrival is taken as its registers' arrival today, for the reason given above.
if { $level eq "ifd_top" } {
  set core_times [dict create]
  set core_insts [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [is_register $cell] } {
      set time [pin_arrival $pin]
      if { $time ne "" } {
        dict set core_times [get_full_name $cell] $time
        dict set core_insts [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
  }
  set core_mean [mean_of [dict values $core_times]]

  # Mean arrival and place of every leaf net that clocks core registers
  set leaves [dict create]
  dict for {name time} $core_times {
    set net [[[dict get $core_insts $name] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $time
  }
  set leaf_list {}
  dict for {net_name times} $leaves {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaf_list [list $net [mean_of $times] $x $y [[gate_net $net] getName]]
  }

  set port_cells [dict create]
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1] {
    if { ![catch { get_cells -of_objects [[$path_end path] pin] } cell] && $cell ne "" } {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 \
    -endpoint_path_count 16] {
    foreach pin [[$path_end path] pins] {
      if { [catch { get_property $pin lib_pin_name } pin_name] || $pin_name ne "CLK" } {
        continue
      }
      if { [is_register [get_cells -of_objects $pin]] } {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        break
      }
    }
  }

  set port_moves 0
  set port_far 0
  foreach name [dict keys $port_cells] {
    if { ![dict exists $core_times $name] } {
      continue
    }
    set arrival [dict get $core_times $name]
    if { abs($arrival - $core_mean) <= 25.0 } {
      continue
    }
    incr port_far
    set inst [dict get $core_insts $name]
    set clock_iterm [$inst findITerm CLK]
    # Keep the last load of a leaf, since a net left with its driver alone gets no route guide
    if { [llength [[$clock_iterm getNet] getITerms]] <= 2 } {
      continue
    }
    set gate [[gate_net [$clock_iterm getNet]] getName]
    lassign [$inst getLocation] register_x register_y
    set best ""
    foreach leaf $leaf_list {
      lassign $leaf net mean x y leaf_gate
      if { $leaf_gate ne $gate || [ord::dbu_to_microns [expr { abs($x - $register_x) + abs($y - $register_y) }]] > 30.0 } {
        continue
      }
      # Keep each leaf within 30 loads, below the fanout limit of 32, and give it at most 4 moved
      # registers, since the moves of the last build left two leaves at 38 and 33 loads and 28 clock
      # pins at 70 ps of slew
      if { [llength [$net getITerms]] - 1 >= 30 || ([info exists leaf_gain($net)] && $leaf_gain($net) >= 4) } {
        continue
      }
      if { abs($mean - $core_mean) < abs($arrival - $core_mean) - 10.0 && ($best eq "" || abs($mean - $core_mean) < abs([lindex $best 1] - $core_mean)) } {
        set best [list $net $mean]
      }
    }
    if { $best ne "" } {
      $clock_iterm disconnect
      $clock_iterm connect [lindex $best 0]
      incr leaf_gain([lindex $best 0])
      incr port_moves
      puts [format "ECO: port register %s from %.1f ps to the leaf %s at %.1f ps, mean %.1f ps" $name $arrival \
        [[lindex $best 0] getName] [lindex $best 1] $core_mean]
    }
  }
  puts "ECO: $port_far port registers beyond 25 ps of the mean, $port_moves moved"
  incr clock_changes $port_moves
}

# Give the registers at the far end of a clock leaf a buffer of their own. The clock tree stage
# clusters a gated group's registers near its gate, and in the top of the third clean build a
# register that placement had left 60 um from the rest of its group read 64.5 ps of clock slew at TT
# (73.0 ps at SS), against 60 ps. The slow corner read 1.13 times the typical there, so 62 ps at SS
# keeps about 5 ps at TT in hand. The buffer stands at the far registers' centre.
set clock_slew_limit_ps 62.0
set far_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![is_register $cell] || [get_property $pin slew_max] <= $clock_slew_limit_ps } {
    continue
  }
  set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
  dict lappend far_sinks [$net getName] $pin
}
set leaf_buffers 0
dict for {net_name pins} $far_sinks {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [ord::dbu_to_microns [expr { $x / [llength $pins] }]]
  set y [ord::dbu_to_microns [expr { $y / [llength $pins] }]]
  set name eco_clock_leaf_$leaf_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name $name
  set new_net [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] findITerm CLK] getNet]
  $new_net setSigType CLOCK
  puts [format "ECO: clock leaf %s: %d registers over %.0f ps of slew moved to %s, buffered at (%.1f %.1f)" \
    $net_name [llength $pins] $clock_slew_limit_ps [$new_net getName] $x $y]
  incr leaf_buffers
}
puts "ECO: $leaf_buffers clock leaf buffers added"
incr clock_changes $leaf_buffers

# Time both corners on the extracted wires
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "ECO: extracted slack before, setup %.1f ps, hold %.1f ps" [expr { $setup_slack * 1e12 }] [expr { $hold_slack * 1e12 }]]
if { $setup_slack >= 0 && $hold_slack >= 0 && [sta::max_slew_violation_count] == 0 && $clock_changes == 0 } {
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
# nets are repaired too, then setup with a margin for the reroute. Nets are also cut to 150 um, since
# the reroute can move a long net to other layers: one 185 um net between two BUFx16f read 150 ps of
# slew on one extraction and 256 ps on the next, with the same wire capacitance.
set eco_max_wire_um 150
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $eco_max_wire_um
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Pin swaps are left out, since one crashed OpenROAD in the decision's second round (see above)
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap

# Hold repair frees the scan and test enables, as the earlier stages do, and may not spend setup slack
# here, since a setup miss made at this stage stays. The margin covers the reroute and the shift of the
# mean clock arrival that the port budgets count from.
if { ![info exists eco_hold_margin] } {
  set eco_hold_margin 20
}
# The tool's default cap of 20% of the instances serves, since the chains follow the clock tree
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Add spare groups where the clock tree's and the repairs' buffers left a cell beyond reach
source $flow_dir/spares_topup.tcl
spares_topup eco
spare_nearest_nets

# The new spare flops join scan-enable nets after the slew repair, which left 410 ps on one of them at
# the top in the last build: repair those nets' slew again
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $eco_max_wire_um
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Time the repaired design on the repair's own parasitics (the extracted wires, and no wire on a net
# that the repairs made or changed), for comparison with the next extraction
set repair_setup [sta::worst_slack_cmd max]
set repair_hold [sta::worst_slack_cmd min]
puts [format "ECO: repairs reached setup %.1f ps, hold %.1f ps on their own parasitics" \
  [expr { $repair_setup * 1e12 }] [expr { $repair_hold * 1e12 }]]
set register_times [register_arrivals]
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
  puts [format "ECO: SRAM %s clock lead %.1f ps after the repairs" [$sram getName] \
    [expr { [mean_of $near] - [pin_arrival [get_pins [$sram getName]/clk]] }]]
}

# Sort the nets to route again into three classes: the nets that the round changed (on new, removed or
# resized cells, or with other pins), the nets of cells that legalization moved, and every other net
# with a pin within one global-routing cell of a new, moved or resized cell. The third class is there
# because a hold buffer once took the access point of an untouched neighbour's pin, and the detailed
# router stopped on it with DRT-1231. Every other net keeps its wires.
set reroute [dict create]
set seeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $cells_before $name] } {
    lassign [dict get $cells_before $name] old_master old_location
    if { $old_master eq $master && $old_location eq [$inst getLocation] } {
      continue
    }
    set class [expr { $old_master eq $master ? 2 : 1 }]
    # A threshold-voltage swap changes only the implant, so it takes no access point from a neighbour
    if { $class == 2 || [regsub {_(R|L|SL)$} $old_master {}] ne [regsub {_(R|L|SL)$} $master {}] } {
      lappend seeds $inst
    }
  } else {
    set class 1
    lappend seeds $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && (![dict exists $reroute [$net getName]] || [dict get $reroute [$net getName]] > $class) } {
      dict set reroute [$net getName] $class
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]) } {
    dict set reroute [$net getName] 1
  }
}

# Third class, through bins of eight routing cells that hold the grown outlines of the seed cells
set gcell [$block getGCellTileSize]
set bin_size [expr { 8 * $gcell }]
set near_boxes [dict create]
foreach inst $seeds {
  set box [$inst getBBox]
  set outline [list [expr { [$box xMin] - $gcell }] [expr { [$box yMin] - $gcell }] \
    [expr { [$box xMax] + $gcell }] [expr { [$box yMax] + $gcell }]]
  lassign $outline x_low y_low x_high y_high
  for { set bin_x [expr { $x_low / $bin_size }] } { $bin_x <= $x_high / $bin_size } { incr bin_x } {
    for { set bin_y [expr { $y_low / $bin_size }] } { $bin_y <= $y_high / $bin_size } { incr bin_y } {
      dict lappend near_boxes "$bin_x $bin_y" $outline
    }
  }
}

# Whether a box touches the grown outline of a seed cell
proc near_seed { x_low y_low x_high y_high } {
  global near_boxes bin_size
  for { set bin_x [expr { $x_low / $bin_size }] } { $bin_x <= $x_high / $bin_size } { incr bin_x } {
    for { set bin_y [expr { $y_low / $bin_size }] } { $bin_y <= $y_high / $bin_size } { incr bin_y } {
      if { ![dict exists $near_boxes "$bin_x $bin_y"] } {
        continue
      }
      foreach outline [dict get $near_boxes "$bin_x $bin_y"] {
        lassign $outline seed_x_low seed_y_low seed_x_high seed_y_high
        if { $x_low <= $seed_x_high && $seed_x_low <= $x_high && $y_low <= $seed_y_high && $seed_y_low <= $y_high } {
          return 1
        }
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![[$inst getMaster] isBlock] && ![near_seed [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [dict exists $reroute [$net getName]] } {
      continue
    }
    set rect [$iterm getBBox]
    if { [near_seed [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] } {
      dict set reroute [$net getName] 3
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net isSpecial] || [dict exists $reroute [$net getName]] } {
    continue
  }
  set rect [$bterm getBBox]
  if { [near_seed [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] } {
    dict set reroute [$net getName] 3
  }
}

# List them for the route
set class_counts [dict create 1 0 2 0 3 0]
set list_file [open $build_dir/reports/${eco_output}_reroute.txt w]
dict for {name class} $reroute {
  puts $list_file [list $class $name]
  dict incr class_counts $class
}
close $list_file
puts [format "ECO: %d nets to route again: %d changed by the round, %d on cells that legalization moved, %d beside a new, moved or resized cell (within %.2f um)" \
  [dict size $reroute] [dict get $class_counts 1] [dict get $class_counts 2] [dict get $class_counts 3] [ord::dbu_to_microns $gcell]]

# Route the listed nets in a session of their own, so that a crash there leaves this session free to
# route every net again
write_db $build_dir/${eco_output}_repaired.odb
file delete -force $build_dir/$eco_output.odb
set route_log $build_dir/logs/${eco_output}_route.log
set route_start [clock seconds]
set route_status [catch { exec openroad -exit -no_init -threads $::env(THREADS) $flow_dir/eco_route.tcl \
  >& $route_log } route_message route_options]
if { [file exists $route_log] } {
  set log_file [open $route_log]
  foreach line [split [read $log_file] \n] {
    if { [string match "ECO:*" $line] } {
      puts $line
    }
  }
  close $log_file
}
file delete $build_dir/${eco_output}_repaired.odb
if { $route_status == 0 && [file exists $build_dir/$eco_output.odb] } {
  puts "ECO: routed incrementally in [expr { [clock seconds] - $route_start }] s, log in $route_log"
  exit
}

# Count the fallback to a full reroute in the build's record of them
set error_code [expr { $route_status == 0 ? {NONE} : [dict get $route_options -errorcode] }]
switch -- [lindex $error_code 0] {
  CHILDSTATUS { set reason "exit status [lindex $error_code 2]" }
  CHILDKILLED { set reason "killed by [lindex $error_code 2]" }
  NONE { set reason "no database written" }
  default { set reason [lindex [split $route_message \n] 0] }
}
file delete -force $build_dir/$eco_output.odb
set fallback_file [open $build_dir/reports/eco_fallbacks.txt a]
puts $fallback_file "$eco_output: $reason"
close $fallback_file
set fallback_file [open $build_dir/reports/eco_fallbacks.txt]
set fallbacks [llength [split [string trim [read $fallback_file]] \n]]
close $fallback_file
puts "ECO: incremental route failed ($reason, log in $route_log), so every net is routed again; fallback $fallbacks of this build"

# Rip up every signal wire and route again from a new global route
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion_eco.rpt -verbose

# Repair slew on the new global routes before routing in detail, since the repairs above judge a net
# that they create without wires
estimate_parasitics -global_routing
set cells_before_slew [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $eco_max_wire_um
set_case_analysis 0 [get_ports {scan_en test_mode}]
set slew_buffers [expr { [llength [$block getInsts]] - $cells_before_slew }]
puts "ECO: $slew_buffers buffers added by the slew repair on the global routes"
if { $slew_buffers > 0 } {
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion_eco_slew.rpt -verbose
}

# Route in detail
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
write_db $build_dir/$eco_output.odb
