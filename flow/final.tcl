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

# Fill the rows and connect the supplies of every new cell. global_connect passes over dont-touch
# cells, and the spare groups that the ECO adds are dont-touch by then, so their supply pins are
# joined to the grid's nets here.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx4_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  set protected [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supply_nets $type] && [$iterm getNet] eq "NULL" } {
      $inst setDoNotTouch 0
      $iterm connect [dict get $supply_nets $type]
      $inst setDoNotTouch $protected
      incr joined
    }
  }
}
puts "Final: $joined supply pins joined to the grid outside global_connect"
check_placement
check_antennas

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/6_1_fill.odb

# Extract once, since the kit has one set of rules, and time both corners on it
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Read the constraints again, so the port budgets count from a register chosen on the extracted tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "Final: extracted setup %.1f ps, hold %.1f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }] \
  [expr { [sta::worst_slack_cmd min] * 1e12 }]]

# Choose swaps that mend the last setup misses by threshold voltage alone. An RVT, LVT and SLVT cell
# of one function share their layout but for the implant, so the wires and the extraction stay valid.
# The swaps are written out and applied to the layout as written before extraction, by a bare
# database session, since a swap in a session with the global router drops the wires of the cell's
# nets (and stops OpenROAD where the router never ran).
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if { [sta::worst_slack_cmd max] < 0 } {
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100

  # Undo any resize that the swap step made, hold the cell and swap again, since a wider cell
  # overlaps its neighbour on the filled rows (the top's wire8705, BUFx3 to BUFx6f, shorted on M1)
  for { set pass 1 } { $pass <= 8 } { incr pass } {
    set resized 0
    foreach inst [$block getInsts] {
      set before [[ord::get_db] findMaster [dict get $masters_before [$inst getName]]]
      if { [[$inst getMaster] getWidth] != [$before getWidth] } {
        $inst swapMaster $before
        $inst setDoNotTouch 1
        incr resized
      }
    }
    if { $resized == 0 } {
      break
    }
    puts "Final: $resized resizes undone and held, swapping again"
    repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100
  }
}
# Mend the last hold misses by a slower threshold voltage on their data paths, which the ECO's buffers
# could not reach once its second round stopped (the decision in the release builds). A swap is taken
# back if it leaves the worst setup slack below zero, or below where it stood, or does not raise the
# endpoint's hold slack.
proc slower_master { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] } {
    return [[ord::get_db] findMaster $slower]
  }
  return NULL
}
set hold_target 2e-12
set hold_swaps 0
for { set pass 1 } { $pass <= 10 && [sta::worst_slack_cmd min] < $hold_target } { incr pass } {
  # Note each violating endpoint and the cells that drive its path, by name, since a swap makes the
  # found paths stale
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if { [$path_end slack] >= $hold_target } {
      continue
    }
    set cells {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm ne "NULL" && [$iterm getIoType] eq "OUTPUT" } {
        lappend cells [[$iterm getInst] getName]
      }
    }
    lappend candidates [list [get_full_name [$path_end pin]] $cells]
  }
  set swapped 0
  foreach candidate $candidates {
    lassign $candidate endpoint cells
    foreach name $cells {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [regexp {^(ICG|DLL)} [$master getName]] } {
        continue
      }
      # Keep the clock tree as built, since a slower trunk buffer moves a whole region's registers
      set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
      if { $output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
        continue
      }
      set slower [slower_master $master]
      if { $slower eq "NULL" } {
        continue
      }
      set setup_before [sta::worst_slack_cmd max]
      set hold_before [get_property [get_pins $endpoint] slack_min]
      $inst swapMaster $slower
      set setup_after [sta::worst_slack_cmd max]
      set hold_after [get_property [get_pins $endpoint] slack_min]
      if { $setup_after < min($setup_before, 0.0) || $hold_after <= $hold_before } {
        $inst swapMaster $master
        continue
      }
      puts [format "Final: %s from %s to %s for hold at %s, %.1f to %.1f ps" $name [$master getName] \
        [$slower getName] $endpoint $hold_before $hold_after]
      incr hold_swaps
      incr swapped
      break
    }
  }
  if { $swapped == 0 } {
    break
  }
}
puts [format "Final: %d threshold-voltage swaps for hold, hold %.1f ps" $hold_swaps [expr { [sta::worst_slack_cmd min] * 1e12 }]]

# Speed up the driver of each pin whose slew passes 235 ps, 15 ps inside the limit, by a faster
# threshold voltage, since the second ECO round's reroute can leave one past the limit: the top's
# wire15200, a BUFx2 on 31 fF of wire, gave place3337/A 265 ps at SS in the sign-off of the sixth
# clean build. A swap is taken back if it leaves setup or hold below zero or below where it stood.
proc faster_master { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] } {
    return [[ord::get_db] findMaster $faster]
  }
  return NULL
}
set slew_swaps 0
set_max_transition 235 [current_design]
for { set pass 1 } { $pass <= 3 } { incr pass } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if { [lsearch -exact $drivers $name] < 0 } {
        lappend drivers $name
      }
    }
  }
  set swapped 0
  foreach name $drivers {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
      continue
    }
    set master [$inst getMaster]
    set faster [faster_master $master]
    if { $faster eq "NULL" } {
      puts "Final: $name ([$master getName]) drives a slew over 235 ps and has no faster threshold voltage"
      continue
    }
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    $inst swapMaster $faster
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    if { $setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0) } {
      $inst swapMaster $master
      puts "Final: $name kept as [$master getName], since [$faster getName] costs timing"
      continue
    }
    puts "Final: $name from [$master getName] to [$faster getName] for slew"
    incr slew_swaps
    incr swapped
  }
  if { $swapped == 0 } {
    break
  }
}
set_max_transition 250 [current_design]
puts [format "Final: %d threshold-voltage swaps for slew" $slew_swaps]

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
puts [format "Final: %d threshold-voltage swaps chosen, setup %.1f ps, hold %.1f ps with them" $swap_count \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
