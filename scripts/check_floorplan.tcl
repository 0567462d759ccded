# Floorplan check

set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/3_place.odb" }]
puts "Checking $level in $database"
if { ![file exists $database] } {
  puts "TARGET ${level}_database missing present FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc judge { name value limit pass { note "" } } {
  global failures level
  puts [format "TARGET %s_%s %s %s %s%s" $level [string map {\\ ""} $name] [string map {" " ""} $value] [string map {" " ""} $limit] \
    [expr { $pass ? "PASS" : "FAIL" }] [expr { $note eq "" ? "" : " ($note)" }]]
  if { !$pass } {
    incr failures
  }
}

proc figure { name value { note "" } } {
  global level
  puts "FIGURE ${level}_$name $value"
  if { $note ne "" } {
    puts "  $note"
  }
}

# Read a database of another stage beside the checked one
proc side_block { path } {
  set side [odb::dbDatabase_create]
  odb::read_db $side $path
  return [[$side getChip] getBlock]
}

proc box_area { box } {
  return [expr { [um [$box dx]] * [um [$box dy]] }]
}

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# Planned outlines and layers by level
set targets [dict create \
  ifd_lane     {utilization 54 aspect 1.5 width 163.08 height 109.35 max_layer M6 supply_layer M6} \
  ifd_decision {utilization 52 aspect 1.0 width 131.87 height 131.76 max_layer M6 supply_layer M6} \
  ifd_top      {utilization {} aspect 2.0 max_layer M7 supply_layer M7}]
set target [dict get $targets $level]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set core_margin 1.08
set edge_strip 20.0
set channel_limit 12.0
set macro_halo 2.0
set reach 15.0

# Sort instances into macros, spares and cells; taps, fill and decap count as none
set macros {}
set cells {}
set spare_groups [dict create]
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  } elseif { [regexp {^(spare_.*)_([a-z0-9]+)$} [$inst getName] -> group kind] } {
    dict lappend spare_groups $group $inst
    set spare_area [expr { $spare_area + $area }]
  } else {
    lappend cells $inst
    set cell_area [expr { $cell_area + $area }]
  }
}

# Outline
set aspect [expr { $die_width / $die_height }]
judge aspect_ratio [format "%.3f" $aspect] "[dict get $target aspect]+-2%" \
  [expr { abs($aspect / [dict get $target aspect] - 1) <= 0.02 }]
if { $level eq "ifd_top" } {
  # Derive the top's outline from the partitions' real sizes, as the plan does
  foreach name {ifd_lane ifd_decision} {
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" } {
      judge outline "no $name master" derived 0
      continue
    }
    set size($name) [list [um [$master getWidth]] [um [$master getHeight]]]
  }
  if { [info exists size(ifd_lane)] && [info exists size(ifd_decision)] } {
    set planned_width [expr { 2 * $edge_strip + 2 * [lindex $size(ifd_lane) 0] + 2 * $channel_limit +
                              [lindex $size(ifd_decision) 0] + 2 * $core_margin }]
    set planned_height [expr { ($planned_width - 2 * $core_margin) / 2 + 2 * $core_margin }]
    judge outline [format "%.2fx%.2fum" $die_width $die_height] [format "%.2fx%.2fum+-1%%" $planned_width $planned_height] \
      [expr { abs($die_width / $planned_width - 1) <= 0.01 && abs($die_height / $planned_height - 1) <= 0.01 }]
  }
} else {
  judge outline [format "%.2fx%.2fum" $die_width $die_height] \
    [format "%.2fx%.2fum+-1%%" [dict get $target width] [dict get $target height]] \
    [expr { abs($die_width / [dict get $target width] - 1) <= 0.01 && abs($die_height / [dict get $target height] - 1) <= 0.01 }]
}

# Utilization as planned: the floorplan's cells with every flop at the size of its scan twin, its
# SRAMs (and at the top its partitions), and the spares that placement adds, over the floorplan's core
proc stage_database { variable file } {
  if { [info exists ::env($variable)] } {
    return $::env($variable)
  }
  if { [info exists ::env(BUILD_DIR)] } {
    return "$::env(BUILD_DIR)/$file"
  }
  return "(no $variable or BUILD_DIR)"
}
set floorplan_db [stage_database FLOORPLAN_DB 2_floorplan.odb]
set placed_db [stage_database PLACED_DB 3_place.odb]
set absent {}
foreach path [list $floorplan_db $placed_db] {
  if { ![file exists $path] } {
    lappend absent $path
  }
}
if { [llength $absent] > 0 } {
  if { $level eq "ifd_top" } {
    judge utilization_floorplan missing figure 0 "[join $absent { and }] is missing"
  } else {
    judge utilization missing "[dict get $target utilization]+-1%" 0 "[join $absent { and }] is missing"
  }
} else {
  set floorplan [side_block $floorplan_db]
  set floorplan_cells 0.0
  set floorplan_macros 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
      set master [[$floorplan getDataBase] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    if { [$master isBlock] } {
      set floorplan_macros [expr { $floorplan_macros + [master_area $master] }]
    } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      set floorplan_cells [expr { $floorplan_cells + [master_area $master] }]
    }
  }
  set floorplan_core [box_area [$floorplan getCoreArea]]
  set placed_spares 0.0
  set placed_groups {}
  foreach inst [[side_block $placed_db] getInsts] {
    if { [regexp {^(spare_.*)_([a-z0-9]+)$} [$inst getName] -> group] && ![[$inst getMaster] isBlock] } {
      set placed_spares [expr { $placed_spares + [master_area [$inst getMaster]] }]
      lappend placed_groups $group
    }
  }
  set planned_utilization [expr { 100 * ($floorplan_cells + $placed_spares + $floorplan_macros) / $floorplan_core }]
  set macro_kind [expr { $level eq "ifd_top" ? "SRAMs and partitions" : "SRAMs" }]
  set definition [format "%s: %.1f um2 of synthesized cells with flops at scan size, %s: %.1f um2 in %d spare groups,\
 %.1f um2 of %s, core %.1f um2" [file tail $floorplan_db] $floorplan_cells [file tail $placed_db] $placed_spares \
    [llength [lsort -unique $placed_groups]] $floorplan_macros $macro_kind $floorplan_core]
  if { $level eq "ifd_top" } {
    figure utilization_floorplan [format "%.1f%%" $planned_utilization] $definition
  } else {
    set plan [dict get $target utilization]
    judge utilization [format "%.1f%%" $planned_utilization] "${plan}+-1%" \
      [expr { abs($planned_utilization - $plan) <= 1.0 }] $definition
  }
  if { abs($floorplan_core - $core_area) > 0.01 } {
    puts [format "  the floorplan's core of %.1f um2 differs from the core of %.1f um2 in %s" \
      $floorplan_core $core_area [file tail $database]]
  }
}

# Report the utilization of the checked database as a figure, with clock tree, hold repair and ECO cells
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : [file rootname [file tail $database]] }]
figure utilization_$stage [format "%.1f%%" [expr { 100 * ($cell_area + $spare_area + $macro_area) / $core_area }]] \
  [format "%s: %.1f um2 of cells, %.1f um2 of spares, %.1f um2 of macros, core %.1f um2, without taps, fill and decap" \
    [file tail $database] $cell_area $spare_area $macro_area $core_area]

# Macro places and orientations
proc box_of { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc sorted_instances { master_name } {
  global macros
  set found {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

# Check that an SRAM turns its pins (left edge of the master) toward the middle of the die
proc check_memory_pins { inst } {
  global die_width
  lassign [box_of $inst] x_min y_min x_max y_max
  set orientation [$inst getOrient]
  set pins_east [expr { $orientation in {MY R180} }]
  set middle_east [expr { ($x_min + $x_max) / 2 < $die_width / 2 }]
  judge "pins_[$inst getName]" [format "%s@%.1f" $orientation $x_min] "facing-middle" [expr { $pins_east == $middle_east }]
}

switch $level {
  ifd_lane -
  ifd_decision {
    set memory_master [expr { $level eq "ifd_lane" ? "fakeram_256x64" : "fakeram_256x128" }]
    set memories [sorted_instances $memory_master]
    judge memory_count [llength $memories] 4 [expr { [llength $memories] == 4 }]
    foreach inst $memories {
      lassign [box_of $inst] x_min y_min x_max y_max
      judge "north_[$inst getName]" [format "top@%.1f" $y_max] [format "north-edge@%.1f" [um [$core yMax]]] \
        [expr { $y_max > [um [$core yMax]] - 1.0 }]
      check_memory_pins $inst
    }
  }
  ifd_top {
    set lanes [sorted_instances ifd_lane]
    set decision [lindex [sorted_instances ifd_decision] 0]
    judge partition_count "[llength $lanes]+[llength [sorted_instances ifd_decision]]" "4+1" \
      [expr { [llength $lanes] == 4 && $decision ne "" }]
    if { $decision ne "" } {
      lassign [box_of $decision] d_x_min d_y_min d_x_max d_y_max
      judge place_u_decision "[$decision getOrient]@[format %.1f,%.1f $d_x_min $d_y_min]" "R0-in-the-middle" \
        [expr { [$decision getOrient] eq "R0" && $d_x_min < $die_width / 2 && $d_x_max > $die_width / 2 }]
      foreach inst $lanes orientation {R0 MY MX R180} corner {north-west north-east south-west south-east} {
        lassign [box_of $inst] x_min y_min x_max y_max
        set west [expr { $x_max < $die_width / 2 }]
        set north [expr { $y_min > $die_height / 2 - 20 }]
        set in_corner [expr { $west == [string match *west $corner] && $north == [string match north* $corner] }]
        judge "place_[$inst getName]" "[$inst getOrient]@[expr { $north ? "north" : "south" }]-[expr { $west ? "west" : "east" }]" \
          "$orientation@$corner" [expr { [$inst getOrient] eq $orientation && $in_corner }]
        set channel [expr { $west ? $d_x_min - $x_max : $x_min - $d_x_max }]
        judge "channel_[$inst getName]" [format "%.2fum" $channel] "0..${channel_limit}um" \
          [expr { $channel >= 0 && $channel <= $channel_limit }]
      }
      foreach inst [sorted_instances fakeram_256x64] {
        lassign [box_of $inst] x_min y_min x_max y_max
        judge "south_[$inst getName]" [format "%.1f-%.1f,top@%.1f" $x_min $x_max $y_max] "under-u_decision" \
          [expr { $x_min >= $d_x_min && $x_max <= $d_x_max && $y_max <= $d_y_min }]
        check_memory_pins $inst
      }
    }
  }
}

# Count cells within the halo of a macro
set intrusions 0
foreach inst $macros {
  lassign [box_of $inst] x_min y_min x_max y_max
  foreach cell [concat $cells [join [dict values $spare_groups]]] {
    lassign [box_of $cell] c_x_min c_y_min c_x_max c_y_max
    if { $c_x_max > $x_min - $macro_halo + 0.01 && $c_x_min < $x_max + $macro_halo - 0.01 &&
         $c_y_max > $y_min - $macro_halo + 0.01 && $c_y_min < $y_max + $macro_halo - 0.01 } {
      incr intrusions
    }
  }
}
judge halo_intrusions $intrusions 0 [expr { $intrusions == 0 }]

# Find the edge, position and layer of a pin
proc pin_side { bterm } {
  global die_width die_height
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set layer [[$box getTechLayer] getName]
      if { $y < 0.5 } { return [list south $x $layer] }
      if { $y > $die_height - 0.5 } { return [list north $x $layer] }
      if { $x < 0.5 } { return [list west $y $layer] }
      if { $x > $die_width - 0.5 } { return [list east $y $layer] }
      return [list inside $x $layer]
    }
  }
  return [list unplaced 0 none]
}

# Pin rules of the plan as interface group, pattern, edge and span along the edge (fractions of its
# length). The first rule that matches a pin applies, and the plan gives the pin count of each group.
switch $level {
  ifd_lane {
    set rules {
      {west_end rst_n south 0.0 0.4} {west_end scan_* south 0.0 0.4} {west_end test_mode south 0.0 0.4}
      {east_end res_* south 0.6 1.0} {east_end cmd_* south 0.6 1.0}
      {middle seq_* south 0.2 0.8} {middle pil_* south 0.2 0.8} {middle clk south 0.2 0.8}
      {other * south 0.0 1.0}
    }
    set pin_groups {west_end {19 south,west-end} middle {104 south,middle} east_end {45 south,east-end}}
    set pin_layers {south M5}
  }
  ifd_decision {
    # Keep the side pins below the SRAMs' lower ends and their halos
    set sram_bottom $die_height
    foreach inst [sorted_instances fakeram_256x128] {
      set sram_bottom [expr { min($sram_bottom, [lindex [box_of $inst] 1] - $macro_halo) }]
    }
    set low [expr { $sram_bottom / $die_height }]
    set rules [list \
      [list west {res_valid?[02]?} west 0.0 $low] [list west {res_kind?[02]?} west 0.0 $low] \
      [list west {res_last?[02]?} west 0.0 $low] \
      [list east res_valid* east 0.0 $low] [list east res_kind* east 0.0 $low] [list east res_last* east 0.0 $low] \
      [list data res_data* data 0.0 $low] \
      [list west cmd_w_* west 0.0 $low] [list west clk west 0.0 $low] [list west rst_n west 0.0 $low] \
      [list west scan_* west 0.0 $low] [list west test_mode west 0.0 $low] \
      [list east cmd_e_* east 0.0 $low] [list east rpt_* east 0.0 $low] [list east cfg_* east 0.0 $low] \
      [list east stat_* east 0.0 $low] [list east sym_* east 0.0 $low] \
      [list other * none 0.0 1.0]]
    set pin_groups {west {100 west,below-SRAMs} east {272 east,below-SRAMs}}
    set pin_layers {west {M4 M6} east {M4 M6}}
  }
  ifd_top {
    set rules {
      {west clk west 0.4 0.6} {west rst_n west 0.4 0.6}
      {west pilot_data* west 0.0 0.5} {west pilot_* west 0.5 1.0}
      {east report_* east 0.1 0.7} {east ring_* east 0.7 1.0}
      {north scan_* north decision} {north test_mode north decision}
      {other * none 0.0 1.0}
    }
    set pin_groups {west {143 west} east {88 east} north {20 north,over-u_decision}}
    set pin_layers {west M4 east M4 north M5}
  }
}
set wrong_side {}
set wrong_layer {}
set pins 0
set group_pins [dict create]
set group_wrong [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lassign [pin_side $bterm] side position layer
  incr pins
  if { [dict exists $pin_layers $side] && $layer ni [dict get $pin_layers $side] } {
    lappend wrong_layer "$name:$layer"
  }
  foreach rule $rules {
    lassign $rule group pattern expected from to
    if { ![string match $pattern $name] } {
      continue
    }
    if { $expected eq "data" } {
      regexp {\[(\d+)\]} $name -> bit
      set expected [expr { ($bit / 32) % 2 == 0 ? "west" : "east" }]
      set group $expected
    }
    set length [expr { $side in {north south} ? $die_width : $die_height }]
    if { $from eq "decision" } {
      set ok [expr { $side eq $expected && [info exists d_x_min] && $position > $d_x_min && $position < $d_x_max }]
    } else {
      set fraction [expr { $position / $length }]
      set ok [expr { $side eq $expected && $fraction >= $from && $fraction <= $to }]
    }
    dict incr group_pins $group
    if { !$ok } {
      lappend wrong_side "$name:$side@[format %.1f $position]"
      dict incr group_wrong $group
    }
    break
  }
}

# Count the pins of each interface group on its edge and span
dict for {group plan} $pin_groups {
  lassign $plan planned edge
  set found [expr { [dict exists $group_pins $group] ? [dict get $group_pins $group] : 0 }]
  set wrong [expr { [dict exists $group_wrong $group] ? [dict get $group_wrong $group] : 0 }]
  judge pin_group_$group "[expr { $found - $wrong }]/$found" "$planned@$edge" [expr { $wrong == 0 && $found == $planned }]
}
if { [dict exists $group_pins other] } {
  puts "  [dict get $group_pins other] pins outside the plan's interface groups"
}
judge pin_sides "[expr { $pins - [llength $wrong_side] }]/$pins" "$pins/$pins" [expr { [llength $wrong_side] == 0 }]
if { $level eq "ifd_decision" } {
  set highest 0.0
  foreach bterm [$block getBTerms] {
    lassign [pin_side $bterm] side position
    if { $side in {west east} } {
      set highest [expr { max($highest, $position) }]
    }
  }
  puts [format "  side pins reach %.1f um, SRAMs and halos start at %.1f um" $highest $sram_bottom]
}
if { [llength $wrong_side] > 0 } {
  puts "  wrong side or span: [lrange $wrong_side 0 7]"
}
judge pin_layers "[expr { $pins - [llength $wrong_layer] }]/$pins" "$pins/$pins" [expr { [llength $wrong_layer] == 0 }]
if { [llength $wrong_layer] > 0 } {
  puts "  wrong layer: [lrange $wrong_layer 0 7]"
}

# Supply pins on the level's top supply layer
set supply_layers {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm ne "NULL" } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge supply_pin_layers [join $supply_layers ,] [dict get $target supply_layer] \
  [expr { $supply_layers eq [list [dict get $target supply_layer]] }]

# Collect the layers of every signal and supply wire, vias by both of their layers
proc note_via { layers via } {
  upvar $layers used
  dict set used [[$via getBottomLayer] getName] 1
  dict set used [[$via getTopLayer] getName] 1
}

# At the top, also collect the layers of the wires over a partition. A wire counts from 2 um inside the
# partition's edges, because the top's wires end on the partitions' pins there.
set partition_boxes {}
if { $level eq "ifd_top" } {
  foreach inst [concat [sorted_instances ifd_lane] [sorted_instances ifd_decision]] {
    lassign [box_of $inst] x_min y_min x_max y_max
    lappend partition_boxes [list [$inst getName] [expr { $x_min + 2 }] [expr { $y_min + 2 }] \
      [expr { $x_max - 2 }] [expr { $y_max - 2 }]]
  }
}
set over_layers [dict create]
set over_examples {}
proc note_over { layer x0 y0 x1 y1 what } {
  global partition_boxes over_layers over_examples
  set x_min [um [expr { min($x0, $x1) }]]
  set y_min [um [expr { min($y0, $y1) }]]
  set x_max [um [expr { max($x0, $x1) }]]
  set y_max [um [expr { max($y0, $y1) }]]
  foreach box $partition_boxes {
    lassign $box name b_x_min b_y_min b_x_max b_y_max
    if { $x_max > $b_x_min && $x_min < $b_x_max && $y_max > $b_y_min && $y_min < $b_y_max } {
      dict incr over_layers $layer
      if { $layer ne "M7" && [llength $over_examples] < 6 } {
        lappend over_examples [format "%s:%s@%s,%.1f,%.1f" $what $layer $name $x_min $y_min]
      }
      return
    }
  }
}

set signal_layers [dict create]
set supply_wire_layers [dict create]
set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $decoder begin $wire
    set previous ""
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        note_via signal_layers [$decoder getTechVia]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        note_via signal_layers [$decoder getVia]
      } elseif { [$decoder getLayer] ne "NULL" } {
        dict set signal_layers [[$decoder getLayer] getName] 1
      }
      if { $opcode in $path_starts } {
        set previous ""
      } elseif { $opcode in $points } {
        set point [lrange [$decoder getPoint] 0 1]
        if { $previous ne "" && [llength $partition_boxes] > 0 } {
          note_over [[$decoder getLayer] getName] {*}$previous {*}$point [$net getName]
        }
        set previous $point
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set layer [[$box getTechLayer] getName]
        dict set supply_wire_layers $layer 1
        if { [llength $partition_boxes] > 0 } {
          note_over $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        }
      } elseif { [$box getTechVia] ne "NULL" } {
        note_via supply_wire_layers [$box getTechVia]
      } else {
        note_via supply_wire_layers [$box getBlockVia]
      }
    }
  }
}

# Judge the range of routing layers against M1 to the level's top layer
proc layer_range { layers } {
  global layer_order
  set present [lmap layer $layer_order { expr { [dict exists $layers $layer] ? $layer : "" } }]
  set present [lsearch -all -inline -not -exact $present ""]
  set unknown [lmap layer [dict keys $layers] { expr { $layer in $layer_order ? "" : $layer } }]
  set unknown [lsearch -all -inline -not -exact $unknown ""]
  set text {}
  if { [llength $present] > 0 } {
    lappend text [join [lsort -unique [list [lindex $present 0] [lindex $present end]]] ..]
  }
  set text [concat $text $unknown]
  return [expr { [llength $text] > 0 ? [join $text ,] : "none" }]
}
set max_layer [dict get $target max_layer]
set allowed [lrange $layer_order 0 [lsearch $layer_order $max_layer]]
set all_layers [dict merge $signal_layers $supply_wire_layers]
set outside {}
foreach layer [dict keys $all_layers] {
  if { $layer ni $allowed } {
    lappend outside $layer
  }
}
judge routing_layers [layer_range $all_layers] "M1..$max_layer" \
  [expr { [dict size $all_layers] > 0 && [llength $outside] == 0 }] \
  "signal wires [layer_range $signal_layers], supply wires [layer_range $supply_wire_layers]"
if { $level eq "ifd_top" } {
  set below [expr { [dict size $over_layers] - [dict exists $over_layers $max_layer] }]
  judge layers_over_partitions [layer_range $over_layers] $max_layer \
    [expr { [llength $partition_boxes] == 5 && $below == 0 }] \
    "[llength $partition_boxes] partitions, [join [lmap {layer count} $over_layers { expr { "$count on $layer" } }] {, }]"
  if { [llength $over_examples] > 0 } {
    puts "  below $max_layer: $over_examples"
  }
}

# Check that every group holds each spare kind, and weigh the groups against the cell area
set kinds {nand2x1 nor2x1 invx1 xor2x1 ao22x1 sdfhx1}
set centers {}
set partial 0
dict for {group members} $spare_groups {
  set present [lmap inst $members { regsub {^.*_} [$inst getName] {} }]
  set full 1
  foreach kind $kinds {
    if { [lsearch $present $kind] < 0 } {
      set full 0
    }
  }
  if { !$full } {
    incr partial
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [box_of $inst] x_min y_min x_max y_max
    set sum_x [expr { $sum_x + ($x_min + $x_max) / 2 }]
    set sum_y [expr { $sum_y + ($y_min + $y_max) / 2 }]
  }
  lappend centers [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}
judge spare_groups "[llength $centers]full,${partial}partial" "all-full" [expr { [llength $centers] > 0 && $partial == 0 }]
set share [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0 }]
judge spare_share [format "%.2f%%" $share] ">=2%" [expr { $share >= 2.0 }]

# Bin the group centres so that each cell looks at its neighbourhood only
set bins [dict create]
foreach center $centers {
  lassign $center x y
  dict lappend bins [list [expr { int($x / $reach) }] [expr { int($y / $reach) }]] $center
}
set uncovered 0
set uncovered_names {}
set worst 0.0
foreach cell $cells {
  lassign [box_of $cell] x_min y_min x_max y_max
  set x [expr { ($x_min + $x_max) / 2 }]
  set y [expr { ($y_min + $y_max) / 2 }]
  set nearest 1e9
  set column [expr { int($x / $reach) }]
  set row [expr { int($y / $reach) }]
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
  # Search every group for a cell with none in the neighbouring bins
  if { $nearest > $reach } {
    incr uncovered
    if { [llength $uncovered_names] < 6 } {
      lappend uncovered_names [format "%s@%.1f,%.1f" [$cell getName] $x $y]
    }
    foreach center $centers {
      set nearest [expr { min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1])) }]
    }
  }
  if { $nearest < 1e9 } {
    set worst [expr { max($worst, $nearest) }]
  }
}
judge spare_coverage [format "%d/%d-beyond,worst%.1fum" $uncovered [llength $cells] $worst] "all-within-${reach}um" \
  [expr { $uncovered == 0 }]
if { $uncovered > 0 } {
  puts "  beyond reach: $uncovered_names"
}

if { $failures > 0 } {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
