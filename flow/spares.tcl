# Spare cell groups

source $flow_dir/spares_topup.tcl
set spare_share 0.02
set spare_pitch 18.0

# Sum the cell area and the area of one group
set cell_area 0.0
set cell_centers {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  lappend cell_centers [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}
set group_width [spare_group_width]
set group_area [expr { $group_width * 0.27 }]

# Tiles of the grid that hold instances, at the tile's centre or, inside a macro, at the instances' mean
proc occupied_tiles { pitch } {
  global cell_centers block macro_boxes
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set tiles [dict create]
  foreach center $cell_centers {
    lassign $center x y
    set key [list [expr { int(($x - $x0) / $pitch) }] [expr { int(($y - $y0) / $pitch) }]]
    dict lappend tiles $key $center
  }
  set points {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key column row
    set x [expr { $x0 + ($column + 0.5) * $pitch }]
    set y [expr { $y0 + ($row + 0.5) * $pitch }]
    if { [inside_macro $x $y] } {
      set members [dict get $tiles $key]
      set x 0.0
      set y 0.0
      foreach center $members {
        set x [expr { $x + [lindex $center 0] / [llength $members] }]
        set y [expr { $y + [lindex $center 1] / [llength $members] }]
      }
    }
    lappend points [list $key $x $y]
  }
  return $points
}

proc inside_macro { x y } {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if { $x > $x_min - 2.0 && $x < $x_max + 2.0 && $y > $y_min - 2.0 && $y < $y_max + 2.0 } {
      return 1
    }
  }
  return 0
}

# Shrink the pitch until the groups reach the share of cell area
set needed [expr { int(ceil($spare_share * $cell_area / $group_area)) }]
set points [occupied_tiles $spare_pitch]
while { [llength $points] < $needed && $spare_pitch > 6.0 } {
  set spare_pitch [expr { $spare_pitch * 0.9 }]
  set points [occupied_tiles $spare_pitch]
}
puts [format "Spares: %.1f um2 of cells, %.2f um2 a group, %d groups needed, pitch %.1f um gives %d" \
  $cell_area $group_area $needed $spare_pitch [llength $points]]

# Predict where the clock tree stage will put each SRAM's clock buffer, which no grid tile sees now
set buffer_width [um [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] getWidth]]
set core [$block getCoreArea]
set sram_sites {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [lsearch -exact $partition_masters [$master getName]] >= 0 } {
    continue
  }
  set clock_iterm [$inst findITerm clk]
  if { $clock_iterm eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set pin_box [$clock_iterm getBBox]
  set x [expr { [um [$box xMin]] - 1.5 * $buffer_width }]
  if { $x - 0.5 * $buffer_width < [um [$core xMin]] || [$pin_box xMin] > ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { [um [$box xMax]] + 1.5 * $buffer_width }]
  }
  set y [um [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  set y [expr { min(max($y, [um [$core yMin]] + 0.27), [um [$core yMax]] - 0.27) }]
  lappend sram_sites [list $x $y]
}
puts "Spares: [llength $sram_sites] SRAM clock buffer sites to cover"

# Add a group at each instance or buffer site still out of reach, keeping 3 um for legalization
set extra 0
foreach center [concat $cell_centers $sram_sites] {
  lassign $center x y
  set covered 0
  foreach point $points {
    if { hypot($x - [lindex $point 1], $y - [lindex $point 2]) < $spare_reach - 3.0 } {
      set covered 1
      break
    }
  }
  if { !$covered } {
    lappend points [list [list extra $extra] $x $y]
    incr extra
  }
}
puts "Spares: $extra groups added for coverage"

# Build the groups
set spare_insts {}
foreach point $points {
  lassign $point key x y
  lappend spare_insts {*}[spare_group $key $x $y]
}
set group_count [llength $points]

# Give each lane guard net a load in a group beside its carry-in tie. The net then gets a routed wire
# with its vias in the base, and the rounding respin joins the carry-in pins to it above M1.
foreach side {i q} {
  set tie [$block findInst u_round_tie_$side]
  set guard_net [$block findNet est_guard_$side]
  if { $tie eq "NULL" || $guard_net eq "NULL" } {
    continue
  }
  set box [$tie getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [$box yMin]]
  lappend spare_insts {*}[spare_group [list guard $side] $x $y]
  incr group_count
  set stub [[$block findInst spare_guard_${side}_invx1] findITerm A]
  $stub disconnect
  $stub connect $guard_net
  puts [format "Spares: est_guard_%s drives spare_guard_%s_invx1/A beside %s at (%.2f %.2f)" \
    $side $side [$tie getName] $x $y]
}

# Follow a port back through buffers and inverters to the cell that drives it
proc port_source { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm eq "NULL" } {
    return {}
  }
  set net [$bterm getNet]
  set load NULL
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return [list $driver $load]
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  return {}
}

# Put two groups at the decision's status register. The first group's flop joins the chain just
# ahead of the register of bit 28, on its ungated clock leaf. The buffer of the tied-low bit 29 takes
# its input from that group's tie, so the respin cuts a routed branch above M1 to reconnect it.
lassign [port_source "stat_word\[28\]"] status_flop
lassign [port_source "stat_word\[29\]"] status_tie status_input
set status_spare NULL
if { $status_flop ne "" } {
  if { $status_flop eq "NULL" || ![string match SDFH* [[$status_flop getMaster] getName]] } {
    error "Spares: stat_word\[28\] is not driven by a scan flop"
  }
  if { $status_tie eq "NULL" || ![string match TIELO* [[$status_tie getMaster] getName]] || $status_input eq "NULL" } {
    error "Spares: stat_word\[29\] is not driven from a tie cell through a buffer"
  }
  if { ![spare_clock_free [[$status_flop findITerm CLK] getNet]] } {
    error "Spares: [$status_flop getName] is clocked behind a clock gate from synthesis"
  }
  lassign [$status_flop getLocation] x y
  set x [expr { [um $x] + $group_width / 2 }]
  set y [um $y]
  lappend spare_insts {*}[spare_group {status 0} $x $y]
  lappend spare_insts {*}[spare_group {status 1} $x [expr { $y + 0.54 }]]
  incr group_count 2
  set status_spare [$block findInst spare_status_0_sdfhx1]
  $status_input disconnect
  $status_input connect [$block findNet spare_status_0_tie_lo]
  puts [format "Spares: status groups at (%.2f %.2f) beside %s, %s/%s moved onto spare_status_0_tie_lo" \
    $x $y [$status_flop getName] [[$status_input getInst] getName] [[$status_input getMTerm] getName]]
}
global_connect

# Chain each spare flop ahead of the nearest scan flop. The clock net comes from the nearest flop on
# an ungated or root-gated clock, which need not be the same flop, because the tree is not built yet.
set chain_sites [spare_chain_sites 0]
set clock_sites [spare_chain_sites 1]
set chain_longest 0.0
set clock_longest 0.0
set flops 0
foreach inst $spare_insts {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { $inst eq $status_spare } {
    spare_chain_flop $inst $chain_sites $clock_sites $status_flop
  } else {
    lassign [spare_chain_flop $inst $chain_sites $clock_sites] chain_distance clock_distance
    set chain_longest [expr { max($chain_longest, $chain_distance) }]
    set clock_longest [expr { max($clock_longest, $clock_distance) }]
  }
  incr flops
}
puts [format "Spares: %d flops chained, %.1f um to the next flop and %.1f um to a flop on a free clock at most" \
  $flops $chain_longest $clock_longest]

# Wire the status group as the sticky-bit respin uses it, so that every output it drives there has a
# routed wire and its vias in the base: NOR2 Y to both AO22 A inputs, the flop's QN to NOR2 B and the
# inverter, and AO22 Y and the inverter to the NAND2 and the XOR2 as loads of their own. The flop's D
# stays tied, because equivalence leaves a spare flop undecided once its D depends on its own state.
# The respin then moves NOR2 A, AO22 B1 and B2, the flop's D and the bit 29 buffer off the tie.
if { $status_spare ne "NULL" } {
  set flag_output [[$status_spare findITerm QN] getNet]
  foreach {net_name driver loads} [list \
      limit_sticky_hold spare_status_0_nor2x1/Y {spare_status_0_ao22x1/A1 spare_status_0_ao22x1/A2} \
      limit_sticky_next spare_status_0_ao22x1/Y {spare_status_0_nand2x1/A} \
      limit_sticky      spare_status_0_invx1/Y  {spare_status_0_xor2x1/A}] {
    set net [odb::dbNet_create $block $net_name]
    foreach pin [concat [list $driver] $loads] {
      lassign [split $pin /] inst_name mterm_name
      set iterm [[$block findInst $inst_name] findITerm $mterm_name]
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    # Keep repair off these nets, whose driver is a dont_touch spare
    $net setDoNotTouch 1
  }
  foreach pin {spare_status_0_nor2x1/B spare_status_0_invx1/A} {
    lassign [split $pin /] inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    $iterm disconnect
    $iterm connect $flag_output
  }
  puts "Spares: status group wired for the sticky-bit respin, QN on [$flag_output getName]"
}

spare_protect $spare_insts
puts [format "Spares: %d groups, %.1f um2, %.2f%% of cell area" \
  $group_count [expr { $group_count * $group_area }] [expr { 100.0 * $group_count * $group_area / $cell_area }]]
