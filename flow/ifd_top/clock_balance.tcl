# Clock feeds of the partitions

# Each partition's registers lie a mean latency behind its clock pin, several hundred ps, while the
# top's own tree is shallower. Each partition pin therefore gets a buffered feed of its own from the
# clock port, and the top's tree gets a delay chain at its root, so that the top's registers and
# each partition's registers see the clock at about the same time.

set balance_window_ps 10.0
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set core [$block getCoreArea]
set buffer_count 0

# Clock pins of every register below a net, through buffers, inverters and clock gates
proc clock_sink_pins { net } {
  set pins {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach item $frontier {
      foreach iterm [$item getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [regexp {^(BUF|INV|ICG)} [$master getName]] } {
          set output [$inst findITerm [expr { [string match ICG* [$master getName]] ? "GCLK" : "Y" }]]
          if { [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        } elseif { [$master isSequential] } {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Place a new clock buffer at a point, clamped into the core, and drive a new net from it
proc clock_buffer { name x y input } {
  global block feed_master core
  set buffer [odb::dbInst_create $block $feed_master $name]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$feed_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$feed_master getHeight]) }]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Move every load of a net behind a new buffer beside the clock port
proc push_behind_buffer { net name } {
  global port_x port_y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  set buffer [clock_buffer $name $port_x $port_y $net]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

proc update_clock_timing { } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc mean_arrival { pins } {
  set times {}
  foreach pin $pins {
    set time [pin_arrival $pin]
    if { $time ne "" } {
      lappend times $time
    }
  }
  return [mean_of $times]
}

# Drive everything on the clock port's net from one strong buffer beside the port
set feed_master [[ord::get_db] findMaster $port_buffer]
set clock_net [[push_behind_buffer [[$block findBTerm clk] getNet] clkbuf_port] findITerm Y]
set clock_net [$clock_net getNet]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]

# Lay each partition's feed along the straight line from the port to its clock pin
set partition_feeds {}
foreach entry $macro_clocks {
  lassign $entry macro_name net_name
  set macro [$block findInst $macro_name]
  set master_name [[$macro getMaster] getName]
  if { [lsearch -exact $partition_masters $master_name] < 0 } {
    continue
  }
  set clock_iterm [$macro findITerm clk]
  lassign [box_center [$clock_iterm getBBox]] pin_x pin_y
  set macro_box [$macro getBBox]
  # Stop the line just outside the partition, beside its pin
  set end_x [expr { min(max($pin_x, [$macro_box xMin] - 2000), [$macro_box xMax] + 2000) }]
  set end_y [expr { min(max($pin_y, [$macro_box yMin] - 2000), [$macro_box yMax] + 2000) }]
  if { $pin_x > [$macro_box xMin] && $pin_x < [$macro_box xMax] } {
    set end_x $pin_x
  }
  if { $pin_y > [$macro_box yMin] && $pin_y < [$macro_box yMax] } {
    set end_y $pin_y
  }
  set length [expr { abs($end_x - $port_x) + abs($end_y - $port_y) }]
  set stages [expr { max(1, int(ceil([ord::dbu_to_microns $length] / $feed_spacing_um))) }]
  set input $clock_net
  set tag [regsub -all {[^A-Za-z0-9]} $macro_name _]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set fraction [expr { double($stage) / $stages }]
    set buffer [clock_buffer clkfeed_${tag}_$stage [expr { $port_x + $fraction * ($end_x - $port_x) }] \
      [expr { $port_y + $fraction * ($end_y - $port_y) }] $input]
    set input [[$buffer findITerm Y] getNet]
  }
  $clock_iterm connect $input
  incr buffer_count $stages
  lappend partition_feeds [list $macro_name $master_name $tag]
}
update_clock_timing

# Delay the top's own tree until its registers' mean arrival meets the latest partition's registers
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm getIoType] eq "INPUT" && ![string match clkfeed_* [[$iterm getInst] getName]] } {
    set output [[$iterm getInst] findITerm Y]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend register_pins {*}[clock_sink_pins [$output getNet]]
    } elseif { [[[$iterm getInst] getMaster] isSequential] } {
      lappend register_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set top_mean [mean_arrival $register_pins]
set latest 0.0
foreach feed $partition_feeds {
  lassign $feed macro_name master_name tag
  set reach [expr { [pin_arrival [get_pins $macro_name/clk]] + $partition_latency_ps($master_name) }]
  set latest [expr { max($latest, $reach) }]
  puts [format "Partition %s: pin at %.1f ps, its registers at %.1f ps on average" $macro_name \
    [pin_arrival [get_pins $macro_name/clk]] $reach]
}
puts [format "Top registers: %d at %.1f ps on average before the delay chain" [llength $register_pins] $top_mean]

# The chain's buffers all stand beside the port, between the port and the tree's root buffers
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm getIoType] eq "INPUT" && ![string match clkfeed_* [[$iterm getInst] getName]] } {
    lappend root_loads $iterm
  }
}
set chain_net $clock_net
set chain 0
while { $top_mean < $latest - $balance_window_ps && $chain < 40 } {
  incr chain
  set buffer [clock_buffer clkdelay_top_$chain $port_x $port_y $chain_net]
  set chain_net [[$buffer findITerm Y] getNet]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  update_clock_timing
  set top_mean [mean_arrival $register_pins]
}
incr buffer_count $chain
puts [format "Top registers at %.1f ps on average after %d delay buffers" $top_mean $chain]

# Delay each earlier partition at the head of its feed until it meets the top's registers
foreach feed $partition_feeds {
  lassign $feed macro_name master_name tag
  set head [$block findInst clkfeed_${tag}_1]
  set extra 0
  while { [pin_arrival [get_pins $macro_name/clk]] + $partition_latency_ps($master_name) < $top_mean - $balance_window_ps && $extra < 40 } {
    incr extra
    set delay [clock_buffer clkfeed_${tag}_head_$extra $port_x $port_y $clock_net]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [[$delay findITerm Y] getNet]
    set head $delay
    update_clock_timing
  }
  incr buffer_count $extra
  puts [format "Partition %s: pin at %.1f ps after %d head buffers, its registers at %.1f ps against the top's %.1f ps" \
    $macro_name [pin_arrival [get_pins $macro_name/clk]] $extra \
    [expr { [pin_arrival [get_pins $macro_name/clk]] + $partition_latency_ps($master_name) }] $top_mean]
}
global_connect
detailed_placement
update_clock_timing
puts "Clock feeds and delay chain: $buffer_count buffers"

# Port registers on a balanced branch. Sign-off holds every register on a port path within 50 ps of
# the mean of the core clock's registers, and the top's tree spreads its registers over 250 ps from
# the west edge to the east. The port registers that sit more than 20 ps from the mean are taken off
# their leaves in groups of one clock gate and one 40 um square, and each group hangs on a leaf
# buffer of its own, tapped from the tree net below the same gate that brings it nearest the mean.
set top_mean [mean_arrival $register_pins]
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

# The net below the clock gate or root that drives a clock net, through buffers
proc gate_net { net } {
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

set groups [dict create]
set register_set [dict create]
foreach pin $register_pins {
  dict set register_set [get_full_name $pin] 1
}
foreach name [dict keys $port_cells] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || ![dict exists $register_set $name/CLK] } {
    continue
  }
  set arrival [pin_arrival [get_pins $name/CLK]]
  if { $arrival eq "" || abs($arrival - $top_mean) <= 20.0 } {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [[gate_net [$clock_iterm getNet]] getName] [expr { int($x / 40000) }] [expr { int($y / 40000) }]]
  dict lappend groups $key $clock_iterm
}
puts [format "Port registers: %d on port paths, %d groups beyond 20 ps of the top's mean %.1f ps" \
  [dict size $port_cells] [dict size $groups] $top_mean]

set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set group_index 0
dict for {key iterms} $groups {
  incr group_index
  set gate [$block findNet [lindex $key 0]]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr { $sum_x / [llength $iterms] }]
  set center_y [expr { $sum_y / [llength $iterms] }]
  set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/CLK }]
  set before [mean_arrival $pins]

  # Move the group onto a leaf buffer of its own
  set old_nets [lmap iterm $iterms { $iterm getNet }]
  set leaf_buffer [odb::dbInst_create $block $leaf_master clkbuf_port_leaf_$group_index]
  $leaf_buffer setLocation [expr { min(max($center_x, [$core xMin]), [$core xMax] - [$leaf_master getWidth]) }] \
    [expr { min(max($center_y, [$core yMin]), [$core yMax] - [$leaf_master getHeight]) }]
  $leaf_buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_port_leaf_$group_index]
  $leaf_net setSigType CLOCK
  [$leaf_buffer findITerm Y] connect $leaf_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }

  # Try the nearest taps and those whose arrival looks best, and keep the one nearest the mean
  set candidates {}
  foreach net [tree_nets $gate] {
    if { [string match clknet_port_leaf_* [$net getName]] } {
      continue
    }
    lassign [driver_point $net] time x y
    if { $time eq "" || $time > $top_mean - 30.0 } {
      continue
    }
    set distance [ord::dbu_to_microns [expr { abs($x - $center_x) + abs($y - $center_y) }]]
    lappend candidates [list $net $distance $time]
  }
  set nearest [lrange [lsort -real -index 1 $candidates] 0 4]
  set within {}
  foreach candidate $candidates {
    if { [lindex $candidate 1] <= 80.0 } {
      lappend within $candidate
    }
  }
  if { [llength $within] > 0 } {
    set candidates $within
  }
  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    lassign $candidate net distance time
    list [expr { abs($top_mean - $time - 45.0 - 0.5 * $distance) }] $candidate
  }]]
  set candidates [lsort -unique [concat $nearest [lmap entry [lrange $ranked 0 4] { lindex $entry 1 }]]]
  # Score a tap by the group's distance from the mean, and twice by how far its load moves the mean
  set best ""
  foreach candidate $candidates {
    [$leaf_buffer findITerm A] connect [lindex $candidate 0]
    update_clock_timing
    set mean [mean_arrival $pins]
    set all_mean [mean_arrival $register_pins]
    set score [expr { abs($mean - $all_mean) + 2.0 * abs($all_mean - $top_mean) }]
    if { $best eq "" || $score < [lindex $best 2] } {
      set best [list [lindex $candidate 0] $mean $score]
    }
    [$leaf_buffer findITerm A] disconnect
  }
  # Put the group back on its old leaves where no tap brings it nearer the mean
  if { $best eq "" || abs([lindex $best 1] - $top_mean) >= abs($before - $top_mean) } {
    foreach iterm $iterms old_net $old_nets {
      $iterm disconnect
      $iterm connect $old_net
    }
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
    puts [format "Port register group %d: %d registers below %s stay at %.1f ps, since no tap within reach is nearer the mean" \
      $group_index [llength $iterms] [lindex $key 0] $before]
    continue
  }
  [$leaf_buffer findITerm A] connect [lindex $best 0]
  puts [format "Port register group %d: %d registers below %s, %.1f ps before, %.1f ps from %s" $group_index \
    [llength $iterms] [lindex $key 0] $before [lindex $best 1] [[lindex $best 0] getName]]
}
update_clock_timing
puts [format "Port registers: %d groups tried, top's mean %.1f ps" $group_index [mean_arrival $register_pins]]

# Spare flops on the nearest leaf, spare-only leaves included. The common step after this one takes
# only leaves that clock other registers, which left spares in the channels up to 170 um from their
# drivers (380 ps of clock slew). Each spare flop whose clock driver stands more than 15 um away moves
# to the nearest leaf below the same gate.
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
    if { [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential] } {
      lassign [[$driver getInst] getLocation] x y
      lappend leaf_nets [list $net $x $y [[gate_net $net] getName]]
      break
    }
  }
}
set spare_moves 0
foreach inst [$block getInsts] {
  if { ![string match spare_*_sdfhx1 [$inst getName]] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] spare_x spare_y
  lassign [[$driver getInst] getLocation] x y
  if { [ord::dbu_to_microns [expr { abs($x - $spare_x) + abs($y - $spare_y) }]] <= 15.0 } {
    continue
  }
  set gate [[gate_net $net] getName]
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
    incr spare_moves
  }
}
update_clock_timing
puts "Spare flops: $spare_moves moved to the nearest leaf below their gate"
