# Clock adjustments of a timing ECO round on the extracted wires

# Size the free branch's trunk to the gated branch's mean arrival. A master swap keeps every pin, so
# the extracted wires stay valid and each choice is timed as it will be routed.
proc eco_free_branch { block masters } {
  set root_gate NULL
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if { [string match *.u_icg [[$iterm getInst] getName]] } {
      set root_gate [$iterm getInst]
    }
  }
  set free_root [$block findInst clock_free_root]
  if { $root_gate eq "NULL" || $free_root eq "NULL" } {
    return 0
  }
  set gated_names [registers_below [[$root_gate findITerm GCLK] getNet]]
  set free_names [registers_below [[$free_root findITerm GCLK] getNet]]
  set free_buffers {}
  foreach inst [$block getInsts] {
    if { [string match clock_free_trunk* [$inst getName]] } {
      lappend free_buffers $inst
    }
  }
  set current [[[lindex $free_buffers 0] getMaster] getName]
  set offset [expr { [branch_mean $free_names] - [branch_mean $gated_names] }]
  puts [format "ECO: free branch %+.1f ps against the gated mean (%d and %d registers, trunk of %s)" \
    $offset [llength $free_names] [llength $gated_names] $current]
  if { abs($offset) <= 10.0 } {
    return 0
  }
  set best [list $current $offset]
  foreach master_name $masters {
    foreach buffer $free_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
    }
    set trial [expr { [branch_mean $free_names] - [branch_mean $gated_names] }]
    if { abs($trial) < abs([lindex $best 1]) } {
      set best [list $master_name $trial]
    }
  }
  foreach buffer $free_buffers {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
  puts [format "ECO: free trunk now %s, free branch %+.1f ps against the gated mean" {*}$best]
  return [expr { [lindex $best 0] ne $current }]
}

# Set each SRAM's clock lead on its own net: the size and threshold voltage of its own buffer, then
# buffers between its own buffer and the pin where it still leads by too much. The tap on the trunk
# never moves, since a trunk net's new pins would reroute a region's clock. A new stage's nets have no
# extracted wire yet, so its lead is read a little long.
proc eco_sram_leads { block register_times lead_low lead_high } {
  set ladder {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
  set changes 0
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
    set mean [mean_of $near]
    set target [expr { ($lead_low + $lead_high) / 2.0 }]
    set own_buffer [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
    set original [[$own_buffer getMaster] getName]
    set clock_pin [get_pins [$sram getName]/clk]
    sta::worst_slack_cmd max
    set lead [expr { $mean - [pin_arrival $clock_pin] }]
    set action "kept"
    if { $lead < $lead_low || $lead > $lead_high } {
      set best [list $original $lead]
      foreach master_name $ladder {
        $own_buffer swapMaster [[ord::get_db] findMaster $master_name]
        sta::worst_slack_cmd max
        set trial [expr { $mean - [pin_arrival $clock_pin] }]
        if { abs($trial - $target) < abs([lindex $best 1] - $target) } {
          set best [list $master_name $trial]
        }
      }
      $own_buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      if { [lindex $best 0] ne $original } {
        set action "own buffer now [lindex $best 0]"
      }
      set lead [lindex $best 1]
    }
    set stages 0
    while { $lead > $lead_high && $stages < 3 } {
      set leaf [[$sram findITerm clk] getNet]
      incr stages
      # Name the stage after those of earlier rounds
      set index $stages
      while { [$block findInst [$own_buffer getName]_stage_$index] ne "NULL" } {
        incr index
      }
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] [$own_buffer getName]_stage_$index]
      $stage setLocation {*}[$own_buffer getLocation]
      $stage setPlacementStatus PLACED
      set stage_net [odb::dbNet_create $block [$own_buffer getName]_stage_$index]
      $stage_net setSigType CLOCK
      [$sram findITerm clk] disconnect
      [$sram findITerm clk] connect $stage_net
      [$stage findITerm A] connect $leaf
      [$stage findITerm Y] connect $stage_net
      sta::worst_slack_cmd max
      set trial [expr { $mean - [pin_arrival $clock_pin] }]

      # Take the stage back where it overshoots, since a stage drives the 25 fF pin itself
      if { $trial < $lead_low } {
        [$sram findITerm clk] disconnect
        [$sram findITerm clk] connect $leaf
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        incr stages -1
        sta::worst_slack_cmd max
        break
      }
      set lead $trial
    }
    if { $stages > 0 } {
      set action "$action, $stages stages below its own buffer"
    }
    if { $action ne "kept" } {
      incr changes
    }
    puts [format "ECO: SRAM %s clock lead %.1f ps, %s" [$sram getName] $lead $action]
  }
  return $changes
}
