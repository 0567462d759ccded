# Spare flops on the nearest leaf, at every level. The tree builder leaves some spare flops on a
# branch net far from them, which gave their clock pins up to 224 ps of slew at the top and 112 ps in
# the decision. Each spare flop whose clock driver stands more than 15 um away moves to the nearest
# leaf below the same gate (the net below the clock gate, the root gate or the port buffer).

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
    if { $best ne "" && [lindex $best 0] ne $net } {
      $clock_iterm disconnect
      $clock_iterm connect [lindex $best 0]
      incr moves
    } else {
      incr left
    }
  }
  puts "Spare flops: $moves moved to the nearest leaf below their gate, $left far from their driver with no leaf to take"
  return $moves
}
