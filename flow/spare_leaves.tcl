# Spare flops on the nearest leaf, at every level. The tree builder leaves some spare flops on a
# branch net far from them, which gave their clock pins up to 224 ps of slew at the top and 112 ps in
# the decision. Each spare flop whose clock driver stands more than 15 um away moves to the nearest
# leaf below the same gate (the net below the clock gate, the root gate or the port buffer), and only
# where that leaf's driver is nearer than its own: at the top, an earlier step puts spares on leaves
# that clock spares alone, which this step does not list, and moving such a spare to the nearest
# register leaf, however far, gave it 438.8 ps of clock slew in the release build.

proc spare_gate_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] \
      || [string match clkbuf_port [[$driver getInst] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc move_spare_flops_to_leaves { block } {
  set leaf_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![$master isBlock] && ![string match spare_* [[$iterm getInst] getName]] } {
        lassign [[$driver getInst] getLocation] x y
        lappend leaf_nets [list $net $x $y [[spare_gate_net $net] getName]]
        break
      }
    }
  }
  set moves 0
  set left 0
  foreach inst [$block getInsts] {
    if { ![string match spare_*_sdfhx1 [$inst getName]] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    lassign [[$driver getInst] getLocation] x y
    if { [ord::dbu_to_microns [expr { abs($x - $spare_x) + abs($y - $spare_y) }]] <= 15.0 } {
      continue
    }
    set gate [[spare_gate_net $net] getName]
    set best ""
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net leaf_x leaf_y leaf_gate
      set distance [ord::dbu_to_microns [expr { abs($leaf_x - $spare_x) + abs($leaf_y - $spare_y) }]]
      if { $leaf_gate eq $gate && ($best eq "" || $distance < [lindex $best 1]) } {
        set best [list $leaf_net $distance]
      }
    }
    set own_distance [ord::dbu_to_microns [expr { abs($x - $spare_x) + abs($y - $spare_y) }]]
    if { $best ne "" && [lindex $best 0] ne $net && [lindex $best 1] < $own_distance } {
      $clock_iterm disconnect
      $clock_iterm connect [lindex $best 0]
      incr moves
    } else {
      incr left
    }
  }
  puts "Spare flops: $moves moved to the nearest leaf below their gate, $left far from their driver with no nearer leaf to take"
  return $moves
}

# Leaf buffers beside their registers. In the release build the tree builder left the decision's leaf
# buffer clkbuf_2_1_0_u_table/_15973_ 29 to 44 um from all 15 registers that it clocks, which gave
# two clock pins 62.4 ps of slew against 60 ps at TT. Each buffer that drives only registers and
# stands more than 20 um from the nearest of them moves to the median of their clock pins; the
# caller legalizes.
proc center_far_leaf_buffers { block } {
  set moves 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { ![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]] } {
        set leaf 0
        break
      }
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { !$leaf || [llength $xs] == 0 } {
      continue
    }
    set buffer [$driver getInst]
    set out_box [$driver getBBox]
    set bx [expr { ([$out_box xMin] + [$out_box xMax]) / 2 }]
    set by [expr { ([$out_box yMin] + [$out_box yMax]) / 2 }]
    set nearest ""
    foreach px $xs py $ys {
      set distance [ord::dbu_to_microns [expr { abs($px - $bx) + abs($py - $by) }]]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest <= 20.0 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr { [llength $xs] / 2 }]
    set master [$buffer getMaster]
    $buffer setLocation [expr { [lindex $xs $middle] - [$master getWidth] / 2 }] \
      [expr { [lindex $ys $middle] - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    puts [format "Leaf buffer %s moved to the median of its %d registers, the nearest of which stood %.1f um away" \
      [$buffer getName] [llength $xs] $nearest]
    incr moves
  }
  puts "Leaf buffers: $moves moved beside their registers"
  return $moves
}
