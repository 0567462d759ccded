# Clock tree and post-tree repair

set input_db 3_place.odb
source [file join [file dirname [info script]] setup_corners.tcl]
set block [ord::get_db_block]

# Time the tree on M5, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_tools.tcl]

# Find the root clock gate, the clock gate wrapper's cell on the clock port's net. Yosys's own clock
# gates sit on that net too, so the wrapper's instance name decides.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set clock_port [$block findBTerm clk]
set root_gate NULL
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]] } {
    set root_gate $inst
  }
}

# Upsize the root gate, which drives the trunk from the pin
if { $root_gate ne "NULL" } {
  $root_gate swapMaster [[ord::get_db] findMaster $root_gate_master]
} elseif { $level ne "ifd_top" } {
  error "CTS: no root clock gate on the clock port's net"
}

# Take the macros' clock pins off their nets, so that the tree builder balances the registers alone.
# Each is hung on the built tree afterwards through a buffer of its own.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  lappend macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock pins taken off the tree: $macro_clocks"

if { ![info exists cts_options] } {
  set cts_options {}
}
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
if { $root_gate eq "NULL" } {
  # Build the top's tree from its clock ports, clustering the clock gates in tens, which takes a
  # level off the tree that feeds them
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $tree_buffers \
    -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 50 -apply_ndr none {*}$cts_options
  set_propagated_clock [all_clocks]
} else {
  # Lay out a partition's gates and trunks, then let the tree builder build only the leaf nets below
  # the gates, so that no branch is balanced with delay buffers
  source $flow_dir/clock_build.tcl
  lassign [build_partition_trunks $root_gate $macro_clocks] leaf_nets built
  detailed_placement
  foreach branch {gated free} {
    foreach inst [concat {*}[dict get $built $branch]] {
      $inst setPlacementStatus FIRM
    }
  }
  foreach name {clkbuf_port clock_free_root} {
    [$block findInst $name] setPlacementStatus FIRM
  }
  $root_gate setPlacementStatus FIRM
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $tree_buffers \
    -clk_nets [lmap net $leaf_nets { $net getName }] -sink_clustering_enable \
    -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter -apply_ndr none {*}$cts_options
  set_propagated_clock [all_clocks]
  puts "Clock: [fold_root_buffers $leaf_nets] root buffers below the gates taken out"
  detailed_placement

  # Match the free branch's mean arrival to the gated branch's at the slow corner
  set gated_names [registers_below [[$root_gate findITerm GCLK] getNet]]
  set free_names [registers_below [[[$block findInst clock_free_root] findITerm GCLK] getNet]]
  set free_offset [match_free_branch $gated_names $free_names [lindex [dict get $built free] 1] $free_trunk_masters]
  puts [format "Clock: %d gated and %d free registers, free branch %+.1f ps against the gated mean" \
    [llength $gated_names] [llength $free_names] $free_offset]
  detailed_placement
}
write_db $build_dir/4_1_tree.odb

# Read the SDC again, so the port budgets count from the built tree's mean arrival. The register
# nearest the mean is chosen when the SDC is read, so the wires are estimated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew

# Hang each SRAM's clock pin on the tree through its own buffer, 25 ps ahead of the registers that it
# talks to. The top feeds its partitions first, since its own tree is delayed to meet them. Candidates
# are the tree's nets below the pin's old net, reached through buffers and tied gates alone; the
# nearest few whose arrival leaves room for a buffer are tried in turn.
proc tree_nets { net } {
  set nets [list $net]
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      foreach iterm [$item getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set out NULL
        if { [[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} $master_name] } {
          set out [[$inst findITerm Y] getNet]
        } elseif { [[$iterm getMTerm] getName] eq "CLK" && [string match ICG* $master_name] } {
          set enable [[[$inst findITerm ENA] getNet] getFirstOutput]
          if { $enable ne "NULL" && [string match *_tie [[$enable getInst] getName]] } {
            set out [[$inst findITerm GCLK] getNet]
          }
        }
        if { $out ne "NULL" } {
          lappend nets $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $nets
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Arrival and place of a net's driver; a clock port counts as arriving at 0
proc driver_point { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    set bterm [lindex [$net getBTerms] 0]
    return [list 0.0 {*}[box_center [[lindex [$bterm getBPins] 0] getBBox]]]
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [list [pin_arrival $pin] {*}[box_center [$driver getBBox]]]
}

set macro_lead_ps 25.0
# A partition's lead is the mean latency of its own registers, which its timing view of the slow corner
# measured
foreach partition $partition_masters {
  set channel [open [file dirname $build_dir]/$partition/${partition}_slow_latency.txt]
  if { ![regexp {register_clock_mean_ps (\S+)} [read $channel] -> partition_latency_ps($partition)] } {
    error "CTS: no register_clock_mean_ps in the latency file of $partition"
  }
  close $channel
}
estimate_parasitics -placement
sta::worst_slack_cmd max
if { [llength $partition_masters] > 0 } {
  source $flow_dir/$level/clock_balance.tcl
}
source $flow_dir/spare_leaves.tcl
move_spare_flops_to_leaves $block
center_far_leaf_buffers $block

# Keep the sticky-bit respin's spare status flop on the leaf of the status register that it feeds
set status_flop [$block findInst {status\[28\]$_SDFF_PP0_}]
set status_spare [$block findInst spare_status_0_sdfhx1]
if { $status_flop ne "NULL" && $status_spare ne "NULL" } {
  set leaf [[$status_flop findITerm CLK] getNet]
  if { [[$status_spare findITerm CLK] getNet] ne $leaf } {
    [$status_spare findITerm CLK] disconnect
    [$status_spare findITerm CLK] connect $leaf
    puts "CTS: [$status_spare getName] moved onto [$leaf getName], the leaf of [$status_flop getName]"
  }
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_times [register_arrivals]
# An SRAM's clock pin is a load of 25 fF, on which a BUFx4 took 78 ps
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set core [$block getCoreArea]
foreach entry $macro_clocks {
  lassign $entry macro_name net_name
  set macro [$block findInst $macro_name]
  set master_name [[$macro getMaster] getName]
  if { [lsearch -exact $partition_masters $master_name] >= 0 } {
    continue
  }
  set clock_iterm [$macro findITerm clk]
  set clock_pin [get_pins $macro_name/clk]
  lassign [box_center [$clock_iterm getBBox]] pin_x pin_y

  # The registers that the macro talks to set its target, or all of them where it talks to none
  set near {}
  foreach name [macro_neighbours [get_cells $macro_name]] {
    if { [dict exists $register_times $name] } {
      lappend near [dict get $register_times $name]
    }
  }
  if { [llength $near] == 0 } {
    set near [dict values $register_times]
  }
  set target [expr { [mean_of $near] - $macro_lead_ps }]

  # Keep the tree nets early enough for a buffer
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    lassign [driver_point $net] time x y
    if { $time eq "" || $time > $target - 5.0 } {
      continue
    }
    set distance [ord::dbu_to_microns [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
    lappend candidates [list $net $distance $time]
  }
  if { [llength $candidates] == 0 } {
    # Nothing is early enough: take the pin's old net itself, the earliest point, and say by how much
    # the target is missed
    set net [$block findNet $net_name]
    lassign [driver_point $net] time x y
    puts [format "Macro %s: no tree net arrives before %.1f ps, so it hangs on %s at %.1f ps" \
      $macro_name $target $net_name $time]
    lappend candidates [list $net 0 $time]
  }
  # Try the eight nearest taps and the eight whose arrival through a buffer and its wire looks best
  set nearest [lrange [lsort -real -index 1 $candidates] 0 7]
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    lassign $candidate net distance time
    list [expr { abs($target - $time - 30.0 - 0.5 * $distance) }] $candidate
  }]]
  set candidates [lsort -unique [concat $nearest [lmap entry [lrange $ranked 0 7] { lindex $entry 1 }]]]

  # Put the buffer beside the pin, just inside the macro's halo
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro_name _]]
  set macro_box [$macro getBBox]
  set x [expr { [$macro_box xMin] - 2 * [$buffer_master getWidth] }]
  if { $x < [$core xMin] || $pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr { [$macro_box xMax] + [$buffer_master getWidth] }]
  }
  $buffer setLocation $x [expr { min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_macro_[regsub -all {[^A-Za-z0-9]} $macro_name _]]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $clock_iterm connect $leaf
  # Try each candidate and keep the one nearest the target
  set best ""
  foreach candidate $candidates {
    lassign $candidate net distance time
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [pin_arrival $clock_pin]
    if { $arrival ne "" && ($best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)) } {
      set best [list $net $arrival]
    }
    [$buffer findITerm A] disconnect
  }
  if { $best eq "" } {
    error "CTS: no clock reaches $macro_name/clk from any of [llength $candidates] tree nets"
  }
  [$buffer findITerm A] connect [lindex $best 0]
  puts [format "Macro %s (%s) clocked from %s at %.1f ps, target %.1f ps, mean of %d registers %.1f ps" \
    $macro_name $master_name [[lindex $best 0] getName] [lindex $best 1] $target [llength $near] [mean_of $near]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Stop here to judge a tree on placement parasitics alone
if { [info exists ::env(CTS_TREE_ONLY)] } {
  report_clock_skew
  write_db $build_dir/4_2_tree_only.odb
  exit
}

# Order the scan chains along the built tree, so that few scan hops cross between leaves
source $flow_dir/scan_reorder.tcl
reorder_scan_chains $block
estimate_parasitics -placement

# Repair setup, then hold at both corners with a small margin
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# Free the scan and test enables for hold repair only, so shift paths are repaired too while setup
# repair sees the functional mode that the SDC holds
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement
if { $level eq "ifd_decision" } {
  check_sticky_pair $block
}

write_db $build_dir/4_cts.odb

# Report the clock paths into each SRAM, launch against capture
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    report_checks -path_delay min -to [get_pins [$inst getName]/*] -format full_clock_expanded -corner fast
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
