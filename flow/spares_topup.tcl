# Spare group building blocks and top-up

set spare_masters {}
foreach cell {NAND2x1 NOR2x1 INVx1 XOR2x1 AO22x1 SDFHx1 TIELOx1} {
  lappend spare_masters [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
}
set spare_reach 15.0

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc spare_group_width { } {
  global spare_masters
  set width 0.0
  foreach master $spare_masters {
    set width [expr { $width + [um [$master getWidth]] }]
  }
  return $width
}

# Create one group centred at x y (um), every input but the flop's clock and scan enable tied
proc spare_group { key x y } {
  global spare_masters
  set block [ord::get_db_block]
  set prefix "spare_[join $key _]"
  set tie_master [lindex $spare_masters end]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set insts {}
  set x_left [expr { $x - [spare_group_width] / 2 }]
  foreach master $spare_masters {
    if { $master eq $tie_master } {
      set inst $tie
    } else {
      set name [string tolower [regsub {_ASAP7_75t_R$} [$master getName] {}]]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE} } {
          $iterm connect $tie_net
        }
      }
    }
    $inst setLocation [ord::microns_to_dbu $x_left] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend insts $inst
    set x_left [expr { $x_left + [um [$master getWidth]] }]
  }
  return $insts
}

# Whether a clock net comes from a port or the root gate, through buffers and tied gates only. A spare
# flop behind a clock gate from synthesis holds its unknown start value whenever the gate is shut, and
# the sign-off equivalence check leaves such a flop undecided.
proc spare_clock_free { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    # A gate whose enable is tied on is free, and so is the root gate
    if { [string match ICG* $master] } {
      if { [string match *.u_icg [$driver getName]] } {
        return 1
      }
      set enable [[[$driver findITerm ENA] getNet] getFirstOutput]
      if { $enable eq "NULL" || ![string match TIEHI* [[[$enable getInst] getMaster] getName]] } {
        return 0
      }
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if { ![string match BUF* $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flops as {x y inst}, all of them or only those on a free clock
proc spare_chain_sites { { free_only 1 } } {
  set free [dict create]
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock eq "NULL" } {
      continue
    }
    set name [$clock getName]
    if { ![dict exists $free $name] } {
      dict set free $name [spare_clock_free $clock]
    }
    if { !$free_only || [dict get $free $name] } {
      lassign [$inst getLocation] x y
      lappend sites [list [um $x] [um $y] $inst]
    }
  }
  return $sites
}

# Spare flops that are already on a chain and on a free clock, as {x y inst}: a scan enable connected
# and a scan input that no tie cell drives. A spare that is not chained yet has its scan input tied.
proc spare_chained_sites { } {
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_*_sdfhx1 [$inst getName]] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set enable [[$inst findITerm SE] getNet]
    set input [[$inst findITerm SI] getNet]
    if { $clock eq "NULL" || $enable eq "NULL" || $input eq "NULL" } {
      continue
    }
    set driver [$input getFirstOutput]
    if { $driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { [spare_clock_free $clock] } {
      lassign [$inst getLocation] x y
      lappend sites [list [um $x] [um $y] $inst]
    }
  }
  return $sites
}

proc nearest_site { inst sites } {
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest NULL
  set distance 1e9
  foreach site $sites {
    set d [expr { abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) }]
    if { $d < $distance } {
      set distance $d
      set nearest [lindex $site 2]
    }
  }
  if { $nearest eq "NULL" } {
    error "Spares: no scan flop to chain [$inst getName] with"
  }
  return [list $nearest $distance]
}

# Put a spare flop on a chain just ahead of a scan flop (the one given, else the nearest chain site)
# and take its scan enable. The clock is that flop's if it is free, else the nearest free site's.
# Returns the distances in um to the next flop and to the flop whose clock net it takes.
proc spare_chain_flop { spare chain_sites clock_sites { next_flop NULL } } {
  set chain_distance 0.0
  if { $next_flop eq "NULL" } {
    lassign [nearest_site $spare $chain_sites] next_flop chain_distance
  }
  set clock_net [[$next_flop findITerm CLK] getNet]
  set clock_distance $chain_distance
  if { ![spare_clock_free $clock_net] } {
    lassign [nearest_site $spare $clock_sites] clock_flop clock_distance
    set clock_net [[$clock_flop findITerm CLK] getNet]
  }
  set next_input [$next_flop findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  [$spare findITerm CLK] connect $clock_net
  [$spare findITerm SE] connect [[$next_flop findITerm SE] getNet]
  set spare_input [$spare findITerm SI]
  $spare_input disconnect
  $spare_input connect $chain_net
  set link [odb::dbNet_create [ord::get_db_block] "[$spare getName]_scan"]
  [$spare findITerm QN] connect $link
  $next_input connect $link
  return [list $chain_distance $clock_distance]
}

# Keep every spare but the flop from repair, since a dont_touch flop stops the tree builder
proc spare_protect { insts } {
  foreach inst $insts {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
}

# Centres of the full spare groups and of the cells they must reach, as the floorplan check takes them
proc spare_coverage_points { } {
  set members [dict create]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set center [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    if { [regexp {^(spare_.*)_([a-z0-9]+)$} [$inst getName] -> group kind] } {
      dict lappend members $group [list $kind $center]
    } else {
      lappend cells [list [$inst getName] {*}$center]
    }
  }
  set centers {}
  dict for {group entries} $members {
    set kinds [lmap entry $entries { lindex $entry 0 }]
    set full 1
    foreach kind {nand2x1 nor2x1 invx1 xor2x1 ao22x1 sdfhx1} {
      if { $kind ni $kinds } {
        set full 0
      }
    }
    if { !$full } {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      set sum_x [expr { $sum_x + [lindex $entry 1 0] }]
      set sum_y [expr { $sum_y + [lindex $entry 1 1] }]
    }
    lappend centers [list [expr { $sum_x / [llength $entries] }] [expr { $sum_y / [llength $entries] }]]
  }
  return [list $centers $cells]
}

# Cells farther than a distance from every group centre, as {name x y distance}
proc spare_uncovered { centers cells limit } {
  set bins [dict create]
  foreach center $centers {
    lassign $center x y
    dict lappend bins [list [expr { int($x / $limit) }] [expr { int($y / $limit) }]] $center
  }
  set uncovered {}
  foreach cell $cells {
    lassign $cell name x y
    set nearest 1e9
    set column [expr { int($x / $limit) }]
    set row [expr { int($y / $limit) }]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr { $column + $dx }] [expr { $row + $dy }]]
        if { [dict exists $bins $key] } {
          foreach center [dict get $bins $key] {
            set nearest [expr { min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1])) }]
          }
        }
      }
    }
    if { $nearest > $limit } {
      foreach center $centers {
        set nearest [expr { min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1])) }]
      }
      lappend uncovered [list $name $x $y $nearest]
    }
  }
  return $uncovered
}

# Add a group at each cell that cells added after placement left out of reach, chain its flop, and
# legalize. A group goes on the cell itself, and the 1 um margin covers later legalization.
proc spares_topup { { stage topup } { margin 1.0 } } {
  global spare_reach
  lassign [spare_coverage_points] centers cells
  set before [spare_uncovered $centers $cells $spare_reach]
  puts [format "Spares %s: %d of %d cells beyond %.1f um of %d groups" \
    $stage [llength $before] [llength $cells] $spare_reach [llength $centers]]

  set added {}
  foreach cell [spare_uncovered $centers $cells [expr { $spare_reach - $margin }]] {
    lassign $cell name x y
    if { [llength [spare_uncovered $centers [list $cell] [expr { $spare_reach - $margin }]]] == 0 } {
      continue
    }
    set index 0
    while { [[ord::get_db_block] findInst "spare_${stage}_${index}_tie"] ne "NULL" } {
      incr index
    }
    set insts [spare_group [list $stage $index] $x $y]
    lappend added {*}$insts
    lappend centers [list $x $y]
    puts [format "Spares %s: group spare_%s_%d added at (%.2f %.2f) for %s" $stage $stage $index $x $y $name]
  }
  if { [llength $added] == 0 } {
    return 0
  }

  # Chain each new flop ahead of a flop on the same clock net, since hold repair is over by now. The
  # spare flops already on a chain count as sites: at the top, a spare added in the channel above the
  # decision was chained ahead of the nearest functional flop, 140 um below it, and drove that flop's
  # scan input at 750 ps, while the channel's own spare flops stood beside it.
  set sites [concat [spare_chain_sites] [spare_chained_sites]]
  foreach inst $added {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lassign [spare_chain_flop $inst $sites $sites] distance
      puts [format "Spares %s: %s joins the chain and the clock net %s %.1f um away" $stage [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] $distance]
    }
  }
  spare_protect $added
  global_connect
  detailed_placement

  lassign [spare_coverage_points] centers cells
  set after [spare_uncovered $centers $cells $spare_reach]
  puts [format "Spares %s: %d groups added, %d cells still beyond %.1f um" \
    $stage [expr { [llength $added] / 7 }] [llength $after] $spare_reach]
  foreach cell [lrange $after 0 5] {
    puts [format "Spares %s: %s at (%.1f %.1f) is %.1f um from a group" $stage {*}$cell]
  }
  return [expr { [llength $added] / 7 }]
}

# Put each spare flop whose scan-enable driver stands more than 30 um away, or whose clock driver
# stands more than 15 um away, on the nearest such net whose driver is nearer. At the top, the ECO's spare top-up chained a new spare in the
# channel above the decision to a flop 140 um away below it, and two spares there kept scan-enable
# nets that the router took 224 and 284 um round the decision, while the scan_en port's own buffer
# and a spare-only clock leaf stand in that channel. The port's own net is left out, so that every
# port keeps its buffer. A clock leaf must drive registers alone (the tree's dummy loads aside), be free as spare_clock_free has it,
# and hang below the same port or gate, so that no spare changes clock or joins an SRAM's tap.
proc spare_nearest_nets { } {
  global flow_dir
  source $flow_dir/spare_leaves.tcl
  set block [ord::get_db_block]
  set enable_nets {}
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output ne "NULL" } {
            lassign [$inst getLocation] x y
            lappend enable_nets [list $output $x $y]
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  set clock_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match clkload* [[$iterm getInst] getName]] } {
        continue
      }
      if { ![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]] } {
        set registers 0
        break
      }
      incr registers
    }
    if { $registers > 0 && [spare_clock_free $net] } {
      lassign [[$driver getInst] getLocation] x y
      lappend clock_nets [list $net $x $y [[spare_gate_net $net] getName]]
    }
  }
  set moves [dict create SE 0 CLK 0]
  foreach inst [$block getInsts] {
    if { ![string match spare_*_sdfhx1 [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    foreach {pin candidates reach} [list SE $enable_nets 30.0 CLK $clock_nets 15.0] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
        continue
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set own [um [expr { abs($x - $spare_x) + abs($y - $spare_y) }]]
      if { $own <= $reach } {
        continue
      }
      set gate [expr { $pin eq "CLK" ? [[spare_gate_net $net] getName] : "" }]
      set best ""
      foreach candidate $candidates {
        lassign $candidate other other_x other_y other_gate
        if { $pin eq "CLK" && $other_gate ne $gate } {
          continue
        }
        set distance [um [expr { abs($other_x - $spare_x) + abs($other_y - $spare_y) }]]
        if { $distance < $own && ($best eq "" || $distance < [lindex $best 1]) } {
          set best [list $other $distance]
        }
      }
      if { $best ne "" && [lindex $best 0] ne $net } {
        $iterm disconnect
        $iterm connect [lindex $best 0]
        dict incr moves $pin
        puts [format "Spares: %s/%s moved from %s (driver %.1f um away) to %s (%.1f um)" [$inst getName] $pin \
          [$net getName] $own [[lindex $best 0] getName] [lindex $best 1]]
      }
    }
  }
  puts "Spares: [dict get $moves SE] scan enables and [dict get $moves CLK] clocks of spare flops moved to nearer nets"
}
