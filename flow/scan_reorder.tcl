# Scan chain order on the clock tree

set scan_status_register {status\[28\]$_SDFF_PP0_}
set scan_status_spare spare_status_0_sdfhx1

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_pin_center { term } {
  if { [string match *dbBTerm* $term] } {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [$term getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc scan_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Trace each chain back from scan_out[index] to scan_in[index] or to the partition pin ahead of the
# level's own flops. The sink is the input of the port's output buffer (else the port), the start is
# the output of the port's input buffer (else the port's net) or the partition's output net, and the
# buffers between them are the hop buffers.
# Returns the chains by index, each a dict of the start and sink with their points and names, and
# the flops, and the list of hop buffers.
proc scan_trace_chains { block } {
  set chains [dict create]
  set hop_buffers {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set port_net [$bterm getNet]
    set sink $bterm
    set driver [scan_driver $port_net]
    if { $driver ne "NULL" && [scan_is_buffer [$driver getInst]] } {
      set sink [[$driver getInst] findITerm A]
    }
    set net [$sink getNet]
    set flops {}
    set start NULL
    set buffer NULL
    for { set depth 0 } { $depth < 100000 } { incr depth } {
      if { $net eq "NULL" } {
        error "Scan reorder: chain $index is open behind [lindex $flops 0]"
      }
      set driver [scan_driver $net]
      if { $driver eq "NULL" } {
        set port [lindex [$net getBTerms] 0]
        if { $port eq "" || [$port getName] ne "scan_in\[$index\]" } {
          error "Scan reorder: chain $index starts on [$net getName], which scan_in\[$index\] does not drive"
        }
        set start $net
        set start_point [scan_pin_center $port]
        set start_name [$port getName]

        # Start behind the port's own buffer where the port drives a buffer alone
        if { $buffer ne "NULL" && [llength [$net getITerms]] == 1 } {
          set hop_buffers [lrange $hop_buffers 0 end-1]
          set output [$buffer findITerm Y]
          set start [$output getNet]
          set start_point [scan_pin_center $output]
          set start_name [$buffer getName]/Y
        }
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        set start $net
        set start_point [scan_pin_center $driver]
        set start_name [$inst getName]/[[$driver getMTerm] getName]
        break
      }
      if { [string match SDFH* [$master getName]] && [[$driver getMTerm] getName] eq "QN" } {
        set flops [linsert $flops 0 $inst]
        set net [[$inst findITerm SI] getNet]
        set buffer NULL
      } elseif { [scan_is_buffer $inst] } {
        lappend hop_buffers $inst
        set net [[$inst findITerm A] getNet]
        set buffer $inst
      } else {
        error "Scan reorder: chain $index passes [$inst getName] ([$master getName]), neither a scan flop nor a buffer"
      }
    }
    if { $start eq "NULL" } {
      error "Scan reorder: chain $index has no start"
    }
    if { [llength $flops] == 0 } {
      error "Scan reorder: chain $index holds no flop of this level"
    }
    set sink_name [expr { $sink eq $bterm ? [$bterm getName] : "[[$sink getInst] getName]/A" }]
    dict set chains $index [dict create start $start start_point $start_point start_name $start_name \
      sink $sink sink_point [scan_pin_center $sink] sink_name $sink_name flops $flops]
  }
  if { [dict size $chains] == 0 } {
    error "Scan reorder: no scan_out port"
  }
  return [list $chains [lsort -unique $hop_buffers]]
}

# Walk the clock tree from each clock port through buffers, inverters and clock gates. Returns a dict
# of children by net (sub-nets and scan flops, in the order of the loads), and of the port by net.
proc scan_clock_tree { block } {
  set children [dict create]
  set domains [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set frontier [list $net]
    dict set domains $net [$bterm getName]
    while { [llength $frontier] > 0 } {
      set next {}
      foreach item $frontier {
        set below {}
        foreach iterm [$item getITerms] {
          if { [$iterm getIoType] ne "INPUT" } {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          set output NULL
          if { [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A" } {
            set output [[$inst findITerm Y] getNet]
          } elseif { [string match ICG* $master] && $pin eq "CLK" } {
            set output [[$inst findITerm GCLK] getNet]
          } elseif { [string match SDFH* $master] && $pin eq "CLK" } {
            lappend below [list flop $inst]
            continue
          }
          if { $output eq "NULL" } {
            continue
          }
          if { [dict exists $domains $output] } {
            error "Scan reorder: clock net [$output getName] is reached from [dict get $domains $output] and [$bterm getName]"
          }
          dict set domains $output [$bterm getName]
          lappend below [list net $output]
          lappend next $output
        }
        dict set children $item $below
      }
      set frontier $next
    }
  }
  return [list $children $domains]
}

# Scan flop count and location sum below each net, for the walk's choice of the nearest branch
proc scan_subtree_weight { net children weights_name } {
  upvar $weights_name weights
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach child [dict get $children $net] {
    lassign $child kind item
    if { $kind eq "flop" } {
      lassign [scan_center $item] x y
      incr count
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    } else {
      lassign [scan_subtree_weight $item $children weights] child_count child_x child_y
      incr count $child_count
      set sum_x [expr { $sum_x + $child_x }]
      set sum_y [expr { $sum_y + $child_y }]
    }
  }
  dict set weights $net [list $count $sum_x $sum_y]
  return [list $count $sum_x $sum_y]
}

# Order a leaf's units by nearest neighbour from a point, then shorten the path by 2-opt. A unit is
# a list of flops that stay together, entered at its first flop and left at its last, so a leaf
# that holds one is left in nearest neighbour order.
proc scan_leaf_order { units point } {
  set ordered {}
  set here $point
  while { [llength $units] > 0 } {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      set distance [scan_distance $here [scan_center [lindex $unit 0]]]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    set here [scan_center [lindex $unit end]]
  }
  foreach unit $ordered {
    if { [llength $unit] > 1 } {
      return $ordered
    }
  }

  # Reverse a stretch i..j wherever that shortens the path, which keeps its start and leaves its end free
  set points [list $point]
  foreach unit $ordered {
    lappend points [scan_center [lindex $unit 0]]
  }
  set count [llength $ordered]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i 1 } { $i < $count } { incr i } {
      for { set j [expr { $i + 1 }] } { $j <= $count } { incr j } {
        set before [lindex $points [expr { $i - 1 }]]
        set gain [expr { [scan_distance $before [lindex $points $i]] - [scan_distance $before [lindex $points $j]] }]
        if { $j < $count } {
          set after [lindex $points [expr { $j + 1 }]]
          set gain [expr { $gain + [scan_distance [lindex $points $j] $after] - [scan_distance [lindex $points $i] $after] }]
        }
        if { $gain > 0 } {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set ordered [lreplace $ordered [expr { $i - 1 }] [expr { $j - 1 }] {*}[lreverse [lrange $ordered [expr { $i - 1 }] [expr { $j - 1 }]]]]
          set improved 1
        }
      }
    }
  }
  return $ordered
}

# Walk depth first below a net, always into the branch whose flops' centre is nearest the point
# reached. Appends the units to the named list and returns the point where the walk ends.
proc scan_walk { net point children weights units_by_leaf order_name } {
  upvar $order_name order
  if { [dict exists $units_by_leaf $net] } {
    foreach unit [scan_leaf_order [dict get $units_by_leaf $net] $point] {
      lappend order $unit
      set point [scan_center [lindex $unit end]]
    }
  }
  set branches {}
  foreach child [dict get $children $net] {
    lassign $child kind item
    if { $kind eq "net" && [lindex [dict get $weights $item] 0] > 0 } {
      lappend branches $item
    }
  }
  while { [llength $branches] > 0 } {
    set best 0
    set best_distance ""
    set index 0
    foreach branch $branches {
      lassign [dict get $weights $branch] count sum_x sum_y
      set distance [scan_distance $point [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set branch [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    set point [scan_walk $branch $point $children $weights $units_by_leaf order]
  }
  return $point
}

# Hops of one chain as {length crossing}, the port hops first: from the start to the first flop, and
# from the last flop to the sink. A port hop leaves the level's tree, so it counts as crossing.
proc scan_chain_hops { chain } {
  set flops [dict get $chain flops]
  set hops [list [list [scan_distance [dict get $chain start_point] [scan_center [lindex $flops 0]]] 1] \
    [list [scan_distance [scan_center [lindex $flops end]] [dict get $chain sink_point]] 1]]
  for { set index 1 } { $index < [llength $flops] } { incr index } {
    set previous [lindex $flops [expr { $index - 1 }]]
    set flop [lindex $flops $index]
    set crossing [expr { [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet] }]
    lappend hops [list [scan_distance [scan_center $previous] [scan_center $flop]] $crossing]
  }
  return $hops
}

# Print each chain's length, hops across leaves and wire, then the totals
proc scan_hop_report { chains label } {
  set total_flops 0
  set total_crossing 0
  set total_hops 0
  set total_wire 0.0
  dict for {index chain} $chains {
    set hops [scan_chain_hops $chain]
    set crossing 0
    set wire 0.0
    foreach hop [lrange $hops 2 end] {
      incr crossing [lindex $hop 1]
    }
    foreach hop $hops {
      set wire [expr { $wire + [ord::dbu_to_microns [lindex $hop 0]] }]
    }
    set length [llength [dict get $chain flops]]
    puts [format "Scan reorder %s: chain %d, %d flops, %d of %d flop hops and both port hops across leaves, wire %.1f um with port hops of %.1f and %.1f um" \
      $label $index $length $crossing [expr { $length - 1 }] $wire \
      [ord::dbu_to_microns [lindex $hops 0 0]] [ord::dbu_to_microns [lindex $hops 1 0]]]
    incr total_flops $length
    incr total_crossing $crossing
    incr total_hops [expr { $length - 1 }]
    set total_wire [expr { $total_wire + $wire }]
  }
  puts [format "Scan reorder %s: %d chains, %d flops, %d of %d flop hops and all %d port hops across leaves, wire %.1f um" \
    $label [dict size $chains] $total_flops $total_crossing $total_hops [expr { 2 * [dict size $chains] }] $total_wire]
  return [list $total_crossing $total_wire]
}

# Give a domain's chains consecutive pieces of its walk. Every chain gets the same length within one
# flop, and a unit is never split, so a chain can take one flop more. Each piece goes to the chain
# whose start and sink are nearest its ends, turned round where that is shorter.
proc scan_split { order indexes chains } {
  set total 0
  foreach unit $order {
    incr total [llength $unit]
  }
  set count [llength $indexes]
  set pieces {}
  set piece {}
  set filled 0
  set target 0
  for { set slot 0 } { $slot < $count } { incr slot } {
    incr target [expr { $total / $count + ($slot < $total % $count ? 1 : 0) }]
    while { [llength $order] > 0 && $filled < $target } {
      set unit [lindex $order 0]
      set order [lrange $order 1 end]
      lappend piece {*}$unit
      incr filled [llength $unit]
    }
    lappend pieces $piece
    set piece {}
  }
  if { [llength $order] > 0 || [lsearch -exact $pieces {}] >= 0 } {
    error "Scan reorder: the walk does not fill [llength $indexes] chains"
  }

  set costs {}
  foreach index $indexes {
    set chain [dict get $chains $index]
    set start [dict get $chain start_point]
    set sink [dict get $chain sink_point]
    set number 0
    foreach piece $pieces {
      set first [scan_center [lindex $piece 0]]
      set last [scan_center [lindex $piece end]]
      set forward [expr { [scan_distance $start $first] + [scan_distance $last $sink] }]
      set backward [expr { [scan_distance $start $last] + [scan_distance $first $sink] }]
      if { [scan_reversible $piece] && $backward < $forward } {
        lappend costs [list $backward $index $number 1]
      } else {
        lappend costs [list $forward $index $number 0]
      }
      incr number
    }
  }
  set assigned [dict create]
  set taken [dict create]
  foreach cost [lsort -integer -index 0 $costs] {
    lassign $cost distance index number reverse
    if { [dict exists $assigned $index] || [dict exists $taken $number] } {
      continue
    }
    set piece [lindex $pieces $number]
    if { $reverse } {
      set piece [lreverse $piece]
    }
    dict set assigned $index $piece
    dict set taken $number 1
  }
  return $assigned
}

# A piece that holds the sticky-bit pair keeps its direction, so the spare stays ahead of the register
proc scan_reversible { piece } {
  global scan_status_spare
  foreach flop $piece {
    if { [$flop getName] eq $scan_status_spare } {
      return 0
    }
  }
  return 1
}

# Connect the chains in their new order. A scan input whose predecessor is unchanged keeps its net
# and hop buffers, and hop buffers left without a load are removed.
proc scan_connect { block old_chains new_chains hop_buffers } {
  set previous [dict create]
  set last [dict create]
  dict for {index chain} $old_chains {
    set before [dict get $chain start]
    foreach flop [dict get $chain flops] {
      dict set previous $flop $before
      set before $flop
    }
    dict set last $index $before
  }

  set moved 0
  dict for {index chain} $new_chains {
    set before [dict get $chain start]
    foreach flop [dict get $chain flops] {
      if { [dict get $previous $flop] ne $before } {
        set net [expr { $before eq [dict get $chain start] ? $before : [scan_output_net $block $before] }]
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        incr moved
      }
      set before $flop
    }
    if { [dict get $last $index] ne $before } {
      scan_move_sink [dict get $chain sink] [scan_output_net $block $before]
      incr moved
    }
  }

  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    set kept {}
    foreach buffer $hop_buffers {
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      if { $output ne "NULL" } {
        set loads [expr { [llength [$output getBTerms]] + [llength [$output getITerms]] - 1 }]
      }
      if { $loads > 0 || [$buffer isDoNotTouch] } {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    set hop_buffers $kept
  }
  puts "Scan reorder: $moved scan inputs and chain ends reconnected, $removed hop buffers left without a load removed"
}

# Move a chain's sink onto a net. A port buffer that placement marks dont_touch loses the mark for
# the move only, since odb refuses to disconnect a pin of a dont_touch instance.
proc scan_move_sink { sink net } {
  set touch 0
  if { ![string match *dbBTerm* $sink] } {
    set touch [[$sink getInst] isDoNotTouch]
    [$sink getInst] setDoNotTouch 0
  }
  $sink disconnect
  $sink connect $net
  if { $touch } {
    [$sink getInst] setDoNotTouch 1
  }
}

proc scan_output_net { block flop } {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_order_[regsub -all {[^A-Za-z0-9]} [$flop getName] _]"]
    $output connect $net
  }
  if { [$net isDoNotTouch] } {
    error "Scan reorder: [$net getName] on [$flop getName]/QN is dont_touch"
  }
  return $net
}

# Reorder every scan chain of the block along the built clock tree
proc reorder_scan_chains { block } {
  global scan_status_register scan_status_spare
  set started [clock milliseconds]
  lassign [scan_trace_chains $block] chains hop_buffers
  lassign [scan_clock_tree $block] children domains
  puts "Scan reorder: [dict size $chains] chains, [llength $hop_buffers] hop buffers, clock ports [lsort -unique [dict values $domains]]"
  dict for {index chain} $chains {
    puts "Scan reorder: chain $index runs from [dict get $chain start_name] to [dict get $chain sink_name]"
  }
  lassign [scan_hop_report $chains before] crossing_before wire_before

  # Check that every scan flop sits on one chain, and give each chain the clock domain of most of
  # its flops. A flop of the other domain moves to a chain of its own domain.
  set chain_of [dict create]
  set domain_of [dict create]
  set by_domain [dict create]
  dict for {index chain} $chains {
    set tally [dict create]
    foreach flop [dict get $chain flops] {
      if { [dict exists $chain_of $flop] } {
        error "Scan reorder: [$flop getName] is on chains [dict get $chain_of $flop] and $index"
      }
      dict set chain_of $flop $index
      set leaf [[$flop findITerm CLK] getNet]
      if { $leaf eq "NULL" || ![dict exists $domains $leaf] } {
        error "Scan reorder: [$flop getName] is on no clock tree from a clock port"
      }
      dict set domain_of $flop [dict get $domains $leaf]
      dict incr tally [dict get $domains $leaf]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $tally]
    dict lappend by_domain [lindex $ranked 0] $index
    foreach {domain count} [lrange $ranked 2 end] {
      puts "Scan reorder: chain $index of [lindex $ranked 0] holds $count flops of $domain"
    }
  }
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_of $inst] } {
      error "Scan reorder: [$inst getName] is on no chain"
    }
  }

  # Keep the sticky-bit spare and its status register together as one unit on the register's leaf
  set pair {}
  set spare [$block findInst $scan_status_spare]
  if { $spare ne "NULL" } {
    set status [$block findInst $scan_status_register]
    if { $status eq "NULL" || [[$status findITerm SI] getNet] ne [[$spare findITerm QN] getNet] } {
      error "Scan reorder: $scan_status_spare is not directly ahead of $scan_status_register"
    }
    set pair [list $spare $status]
  }
  set units_by_leaf [dict create]
  dict for {flop index} $chain_of {
    if { ![dict exists $by_domain [dict get $domain_of $flop]] } {
      error "Scan reorder: [$flop getName] is clocked by [dict get $domain_of $flop], which has no chain"
    }
    if { $flop in $pair } {
      continue
    }
    dict lappend units_by_leaf [[$flop findITerm CLK] getNet] [list $flop]
  }
  if { [llength $pair] > 0 } {
    dict lappend units_by_leaf [[[lindex $pair 1] findITerm CLK] getNet] $pair
  }

  # Walk each domain's tree from its port and split the walk among the domain's chains
  set new_chains [dict create]
  dict for {domain indexes} $by_domain {
    set root [[$block findBTerm $domain] getNet]
    set weights [dict create]
    scan_subtree_weight $root $children weights
    set order {}
    set start [dict get [dict get $chains [lindex $indexes 0]] start_point]
    scan_walk $root $start $children $weights $units_by_leaf order
    set pieces [scan_split $order $indexes $chains]
    foreach index $indexes {
      dict set new_chains $index [dict replace [dict get $chains $index] flops [dict get $pieces $index]]
    }
    puts "Scan reorder: $domain walk of [llength $order] units split among chains [join $indexes {, }]"
  }
  set new_chains [dict create {*}[lsort -integer -stride 2 -index 0 $new_chains]]

  scan_connect $block $chains $new_chains $hop_buffers

  # Trace the result again, so the report and the pair check see the database itself
  lassign [scan_trace_chains $block] traced
  dict for {index chain} $new_chains {
    if { [dict get [dict get $traced $index] flops] ne [dict get $chain flops] } {
      error "Scan reorder: chain $index does not trace back as ordered"
    }
  }
  lassign [scan_hop_report $traced after] crossing_after wire_after
  if { [llength $pair] > 0 } {
    check_sticky_pair $block
  }
  puts [format "Scan reorder: flop hops across leaves %d before, %d after; scan wire %.1f um before, %.1f um after; %.1f s" \
    $crossing_before $crossing_after $wire_before $wire_after [expr { ([clock milliseconds] - $started) / 1000.0 }]]
}

# Failures of the sticky-bit respin's provision: the spare flop directly ahead of status[28], its QN
# on the register's SI, and on the register's clock net, which is its leaf once the tree is built
proc sticky_pair_failures { block } {
  global scan_status_register scan_status_spare
  set failures {}
  set status [$block findInst $scan_status_register]
  set spare [$block findInst $scan_status_spare]
  if { $status eq "NULL" } {
    lappend failures "no register $scan_status_register"
  }
  if { $spare eq "NULL" } {
    lappend failures "no spare flop $scan_status_spare"
  }
  if { [llength $failures] > 0 } {
    return $failures
  }
  set output [[$spare findITerm QN] getNet]
  set input [[$status findITerm SI] getNet]
  if { $output eq "NULL" || $output ne $input } {
    lappend failures "$scan_status_spare/QN is on [sticky_pair_net_name $output] and $scan_status_register/SI on [sticky_pair_net_name $input], so the spare is not directly ahead"
  }
  set spare_clock [[$spare findITerm CLK] getNet]
  set status_clock [[$status findITerm CLK] getNet]
  if { $spare_clock eq "NULL" || $spare_clock ne $status_clock } {
    lappend failures "$scan_status_spare/CLK is on [sticky_pair_net_name $spare_clock] and $scan_status_register/CLK on [sticky_pair_net_name $status_clock]"
  }
  return $failures
}

proc sticky_pair_net_name { net } {
  return [expr { $net eq "NULL" ? "no net" : [$net getName] }]
}

# Whether the status register's clock comes from the tree builder's buffers rather than the port or a gate
proc sticky_pair_tree_built { block } {
  global scan_status_register
  set status [$block findInst $scan_status_register]
  if { $status eq "NULL" } {
    return 0
  }
  set clock [[$status findITerm CLK] getNet]
  set driver [expr { $clock eq "NULL" ? "NULL" : [$clock getFirstOutput] }]
  return [expr { $driver ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]] }]
}

# Stop the stage when the decision has lost the pair
proc check_sticky_pair { block } {
  global scan_status_register scan_status_spare
  set clock [expr { [sticky_pair_tree_built $block] ? "clock leaf" : "clock net (no tree yet)" }]
  set failures [sticky_pair_failures $block]
  foreach failure $failures {
    puts "Sticky pair: FAIL $failure"
  }
  if { [llength $failures] > 0 } {
    error "Sticky pair: $scan_status_spare must be chained directly ahead of $scan_status_register on its $clock"
  }
  set net [[[$block findInst $scan_status_spare] findITerm CLK] getNet]
  puts "Sticky pair: $scan_status_spare is directly ahead of $scan_status_register on the $clock [$net getName]"
}
