# Partition clock tree by construction

proc um_of { value } {
  return [ord::dbu_to_microns $value]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centroid { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  set count [expr { max(1, [llength $points]) }]
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
}

# Put a new cell at a point inside the core; legalization follows
proc place_at { inst point } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  set x [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # Keep a tied gate's tie cell beside it
  set tie [$block findInst [$inst getName]_tie]
  if { $tie ne "NULL" } {
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Region of a point on the partition's grid of clock regions
proc clock_region { point } {
  global clock_grid
  set core [[ord::get_db_block] getCoreArea]
  lassign $clock_grid columns rows
  lassign $point x y
  set column [expr { min($columns - 1, max(0, int(($x - [$core xMin]) * $columns / double([$core dx])))) }]
  set row [expr { min($rows - 1, max(0, int(($y - [$core yMin]) * $rows / double([$core dy])))) }]
  return [expr { $row * $columns + $column }]
}

# Split a bank's clock pins by region, and fold fragments of fewer than min_fragment pins into the
# nearest larger fragment of the same bank
proc bank_fragments { iterms min_fragment } {
  set fragments [dict create]
  foreach iterm $iterms {
    dict lappend fragments [clock_region [inst_center [$iterm getInst]]] $iterm
  }
  while { [dict size $fragments] > 1 } {
    set smallest ""
    dict for { region members } $fragments {
      if { $smallest eq "" || [llength $members] < [llength [dict get $fragments $smallest]] } {
        set smallest $region
      }
    }
    set members [dict get $fragments $smallest]
    if { [llength $members] >= $min_fragment } {
      break
    }
    lassign [centroid [lmap iterm $members { inst_center [$iterm getInst] }]] x y
    set nearest ""
    set nearest_distance 0
    dict for { region others } $fragments {
      if { $region == $smallest } {
        continue
      }
      lassign [centroid [lmap iterm $others { inst_center [$iterm getInst] }]] other_x other_y
      set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $region
        set nearest_distance $distance
      }
    }
    dict lappend fragments $nearest {*}$members
    dict unset fragments $smallest
  }
  set result {}
  foreach members [dict values $fragments] {
    lappend result {*}[split_fragment $members]
  }
  return $result
}

# Halve a fragment across its longer side until each half has at most max_fragment pins
proc split_fragment { members } {
  global clock_max_fragment
  if { [llength $members] <= $clock_max_fragment } {
    return [list $members]
  }
  set xs [lmap iterm $members { lindex [inst_center [$iterm getInst]] 0 }]
  set ys [lmap iterm $members { lindex [inst_center [$iterm getInst]] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set keyed [lsort -integer -index 0 [lmap iterm $members { list [lindex [inst_center [$iterm getInst]] $axis] $iterm }]]
  set half [expr { [llength $keyed] / 2 }]
  return [concat [split_fragment [lmap item [lrange $keyed 0 $half-1] { lindex $item 1 }]] \
    [split_fragment [lmap item [lrange $keyed $half end] { lindex $item 1 }]]]
}

# Registers and clock gates below a net, split into synthesis gates and the rest
proc clock_loads { net skip } {
  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [lsearch -exact $skip $inst] >= 0 } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend gates $inst
    } elseif { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend registers $iterm
    } else {
      error "Clock: [$inst getName]/[[$iterm getMTerm] getName] ($master) on [$net getName] is neither a register nor a clock gate"
    }
  }
  return [list $gates $registers]
}

# One gate a fragment of a bank. A synthesis gate keeps its first fragment and is cloned for the rest,
# each clone with the gate's enable and test enable; a bank without a gate gets tied gates.
proc gate_bank { name gate iterms test_enable } {
  global clock_gate_master clock_min_fragment
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_gate_master]
  set built {}
  set index 0
  foreach members [bank_fragments $iterms $clock_min_fragment] {
    # Give every gate a new output net, whose plain name the tree builder finds
    set old_output NULL
    if { $gate ne "NULL" && $index == 0 } {
      set inst $gate
      $inst swapMaster $master
      set old_output [[$inst findITerm GCLK] getNet]
      [$inst findITerm GCLK] disconnect
    } else {
      set inst [odb::dbInst_create $block $master ${name}_$index]
      if { $gate ne "NULL" } {
        [$inst findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$inst findITerm SE] connect [[$gate findITerm SE] getNet]
      } else {
        tie_enable $inst $test_enable
      }
    }
    set output [new_net ${name}_$index]
    [$inst findITerm GCLK] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    if { $old_output ne "NULL" && [llength [$old_output getITerms]] == 0 } {
      odb::dbNet_destroy $old_output
    }
    place_at $inst [centroid [lmap iterm $members { inst_center [$iterm getInst] }]]
    lappend built $inst
    incr index
  }
  return $built
}

# Hold a gate's enable on with a tie cell beside it, and give it the test enable of the level
proc tie_enable { inst test_enable } {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] [$inst getName]_tie]
  set net [odb::dbNet_create $block [$inst getName]_on]
  [$tie findITerm H] connect $net
  [$inst findITerm ENA] connect $net
  [$inst findITerm SE] connect $test_enable
  place_at $tie [inst_center $inst]
}

# Trunk from a root net to the gates: a buffer at the centre of every gate, then one for each group of
# at most trunk_fanout gates near each other. A gate's clock pin is a load of 2 fF, so a buffer for
# a whole quadrant's gates gave them 130 ps of slew.
proc gate_groups { gates } {
  global trunk_fanout
  if { [llength $gates] <= $trunk_fanout } {
    return [list $gates]
  }
  set xs [lmap gate $gates { lindex [inst_center $gate] 0 }]
  set ys [lmap gate $gates { lindex [inst_center $gate] 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set keyed [lsort -integer -index 0 [lmap gate $gates { list [lindex [inst_center $gate] $axis] $gate }]]
  set half [expr { [llength $keyed] / 2 }]
  return [concat [gate_groups [lmap item [lrange $keyed 0 $half-1] { lindex $item 1 }]] \
    [gate_groups [lmap item [lrange $keyed $half end] { lindex $item 1 }]]]
}

proc build_trunk { name root_net gates center_point } {
  global clock_trunk_masters
  set block [ord::get_db_block]
  set center [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_trunk_masters 0]] ${name}_trunk]
  [$center findITerm A] connect $root_net
  set center_net [new_net ${name}_trunk]
  [$center findITerm Y] connect $center_net
  place_at $center $center_point
  set buffers [list $center]

  set index 0
  foreach members [gate_groups $gates] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_trunk_masters 1]] ${name}_trunk_$index]
    [$buffer findITerm A] connect $center_net
    set net [new_net ${name}_trunk_$index]
    [$buffer findITerm Y] connect $net
    place_at $buffer [centroid [lmap gate $members { inst_center $gate }]]
    foreach gate $members {
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# Build both branches of a partition's tree below its clock pin and return the nets whose leaves the
# tree builder is to build. The root gate stays beside the pin; the free branch has a tied gate of the
# root gate's type and size beside it, so that both branches pass two gates and the same trunk.
proc build_partition_trunks { root_gate macro_clocks } {
  global clock_gate_master clock_port_master
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk]
  set clock_net [$clock_port getNet]
  set gated_net [[$root_gate findITerm GCLK] getNet]
  set test_enable [[$root_gate findITerm SE] getNet]
  set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
  set pin_point [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]

  # Drive both roots from a buffer at the pin, since sign-off wants a buffer between a port and logic
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_master] clkbuf_port]
  set port_net [new_net clk_port_tree]
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  [$port_buffer findITerm A] connect $clock_net
  [$port_buffer findITerm Y] connect $port_net
  place_at $port_buffer $pin_point
  set clock_net $port_net

  # Free root beside the root gate
  set free_root [odb::dbInst_create $block [$root_gate getMaster] clock_free_root]
  tie_enable $free_root $test_enable
  [$free_root findITerm CLK] connect $clock_net
  set free_net [new_net clock_free]
  [$free_root findITerm GCLK] connect $free_net
  place_at $root_gate $pin_point
  place_at $free_root $pin_point
  place_at [$block findInst clock_free_root_tie] $pin_point

  set leaf_nets {}
  set built [dict create]
  set branch_roots [dict create gated $gated_net free $free_net]
  foreach { branch root_net skip } [list gated $gated_net {} free $clock_net [list $root_gate $free_root]] {
    lassign [clock_loads $root_net $skip] gates registers
    set count [llength $registers]
    set branch_gates {}
    foreach gate $gates {
      set members [lindex [clock_loads [[$gate findITerm GCLK] getNet] {}] 1]
      incr count [llength $members]
      set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
      lappend branch_gates {*}[gate_bank clock_gate${name}_clone $gate $members $test_enable]
    }
    if { [llength $registers] > 0 } {
      lappend branch_gates {*}[gate_bank clock_${branch}_tied NULL $registers $test_enable]
    }
    foreach gate $branch_gates {
      lappend leaf_nets [[$gate findITerm GCLK] getNet]
    }

    # Give each SRAM that the branch clocked a tied gate of its own beside its clock pin, whose net
    # the clock tree stage offers it later as a tap. The tree builder leaves that net alone.
    foreach entry $macro_clocks {
      lassign $entry macro_name net_name
      if { ($branch eq "gated") != ($net_name eq [$gated_net getName]) } {
        continue
      }
      set macro [$block findInst $macro_name]
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_master] clock_sram_[llength $branch_gates]]
      tie_enable $gate $test_enable
      [$gate findITerm GCLK] connect [new_net [$gate getName]]
      set pin_box [[$macro findITerm clk] getBBox]
      place_at $gate [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
      lappend branch_gates $gate
    }
    dict set built $branch [list $branch_gates {}]
    puts [format "Clock: %s branch, %d gates, %d registers" $branch [llength $branch_gates] $count]
  }

  # Both trunks start from the same point, part of the way from the pin to the centre of every gate,
  # since the root gate drives a long wire more slowly than the trunk's first buffer
  global trunk_reach
  lassign [centroid [lmap gate [concat [lindex [dict get $built gated] 0] [lindex [dict get $built free] 0]] { inst_center $gate }]] center_x center_y
  lassign $pin_point pin_x pin_y
  set center_point [list [expr { round($pin_x + $trunk_reach * ($center_x - $pin_x)) }] [expr { round($pin_y + $trunk_reach * ($center_y - $pin_y)) }]]
  foreach branch {gated free} {
    set gates [lindex [dict get $built $branch] 0]
    set buffers [build_trunk clock_$branch [dict get $branch_roots $branch] $gates $center_point]
    dict set built $branch [list $gates $buffers]
    puts [format "Clock: %s trunk of %d buffers" $branch [llength $buffers]]
  }
  return [list $leaf_nets $built]
}

# Registers below a net, through buffers, inverters and clock gates
proc registers_below { net } {
  set found {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      foreach iterm [$item getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [string match ICG* [$master getName]] } {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif { [$master isSequential] && ![$master isBlock] } {
          lappend found [$inst getName]
        } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output ne "NULL" } {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Mean clock arrival of a set of registers at the slow corner, in ps
proc branch_mean { names } {
  sta::worst_slack_cmd max
  set values {}
  foreach name $names {
    set time [pin_arrival [get_pins $name/CLK]]
    if { $time ne "" } {
      lappend values $time
    }
  }
  if { [llength $values] < [llength $names] } {
    error "Clock: [expr { [llength $names] - [llength $values] }] registers of a branch have no clock arrival"
  }
  return [mean_of $values]
}

# Size the free branch's trunk to the gated branch's mean arrival, since its lighter loads would
# otherwise bring its registers early against the port-skew limit
proc match_free_branch { gated_names free_names free_buffers masters } {
  set best ""
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    foreach buffer $free_buffers {
      $buffer swapMaster $master
    }
    estimate_parasitics -placement
    set offset [expr { [branch_mean $free_names] - [branch_mean $gated_names] }]
    puts [format "Clock: free trunk of %s, free branch %+.1f ps against the gated mean" $master_name $offset]
    if { $best eq "" || abs($offset) < abs([lindex $best 1]) } {
      set best [list $master $offset]
    }
  }
  foreach buffer $free_buffers {
    $buffer swapMaster [lindex $best 0]
  }
  return [lindex $best 1]
}

# Take out the root buffer that the tree builder puts below each gate, and let the gate drive the
# level below it, which saves a stage on every register
proc fold_root_buffers { leaf_nets } {
  set block [ord::get_db_block]
  set folded 0
  foreach net $leaf_nets {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if { ![string match clkbuf_0_* [$buffer getName]] } {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    set moved [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $output
    incr folded
  }
  return $folded
}
