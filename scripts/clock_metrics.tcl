# Clock and hold metrics of a routed level

set part $::env(METRICS_PART)

# Read a SPEF with its own divider, as sign-off does
proc read_parasitics { file args } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc metric { name value } {
  puts "METRIC $name $value"
}

proc plain { object } {
  return [string map {\\ {}} [get_full_name $object]]
}

# A cell's pin by its Liberty name, since brackets in instance names defeat a pattern
proc cell_pin { cell name } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  return ""
}

# Cells whose outputs carry a clock, as sign-off's power groups count them
proc clock_cells { } {
  set cells [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if { [llength [get_property $pin clocks]] > 0 } {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

if { $part eq "level" } {
  set level $::env(LEVEL)
  source $::env(FLOW_DIR)/clock_tools.tcl

  # Read the slow corner and the routed database, then the extracted wires and the constraints
  foreach file $::env(LIBERTY) {
    read_liberty $file
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  if { [[ord::get_db] hasHierarchy] } {
    puts "METRICS ERROR $::env(DATABASE) keeps its hierarchy, which sign-off's extraction flattens"
    exit 1
  }

  # Unescape the slashes that the tree builder puts in names under a kept module, as sign-off's export
  # does before it extracts, or those nets would find no parasitics. The database file is not written.
  set named [concat [$block getInsts] [$block getNets]]
  if { [lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0 } {
    foreach one $named {
      if { [regsub -all {\\/} [$one getName] / plain] } {
        $one rename $plain
      }
    }
  }
  read_parasitics $::env(SPEF)

  # Copy the constraints without set_driving_cell, as the flow's latency files are timed, so that
  # the clock starts from an ideal edge at the pin
  set source [open $::env(SDC)]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set sdc_copy $::env(WORK)/${level}_func.sdc
  set copy [open $sdc_copy w]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*set_driving_cell\M} $line] } {
      puts $copy $line
    }
  }
  close $copy
  set ::clock_tree_built 1
  read_sdc $sdc_copy
  set_propagated_clock [all_clocks]
  # Read the wires again, since the constraints asked for arrivals before their loads were final
  read_parasitics $::env(SPEF)
  sta::worst_slack_cmd max
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [dict create]
  foreach line [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string trim $line] 1
  }

  # Fail on a clock net without extracted wires, which a name spelled otherwise in the SPEF leaves
  set network [clock_cells]
  dict for {name cell} $network {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if { [$pin net] ne "NULL" && [dict exists $unannotated [get_full_name $pin]] &&
           [llength [get_pins -quiet -of_objects [$pin net]]] + [llength [get_ports -quiet -of_objects [$pin net]]] > 1 } {
        puts "METRICS ERROR the clock net of [get_full_name $pin] has no parasitics in $::env(SPEF)"
        exit 1
      }
    }
  }
  puts "metrics: $level read with its constraints and extracted wires"

  # Time every register of the core clock behind the clock port, late and midway to early
  proc early_arrival { pin } {
    set earliest ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise min]
      while { [$paths has_next] } {
        set time [[$paths next] arrival]
        if { $earliest eq "" || $time < $earliest } {
          set earliest $time
        }
      }
      $paths finish
    }
    return [expr { $earliest eq "" ? "" : $earliest * 1e12 }]
  }
  set port_pin [sta::get_port_pin [get_ports clk]]
  set port_late [pin_arrival $port_pin]
  set port_early [early_arrival $port_pin]
  if { $port_late eq "" || $port_early eq "" } {
    puts "METRICS ERROR no arrival at the clock port clk"
    exit 1
  }
  set late {}
  set middle {}
  set register_times [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![is_register $cell] } {
      continue
    }
    set time [pin_arrival $pin]
    set early [early_arrival $pin]
    if { $time eq "" || $early eq "" } {
      puts "METRICS ERROR no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend late [expr { $time - $port_late }]
    lappend middle [expr { ($time + $early - $port_late - $port_early) / 2 }]
    dict set register_times [get_full_name $cell] $time
  }
  if { [llength $late] == 0 } {
    puts "METRICS ERROR no register of clk"
    exit 1
  }
  set mean [mean_of $late]
  set square 0.0
  foreach value $late {
    set square [expr { $square + ($value - $mean) ** 2 }]
  }
  metric registers [llength $late]
  metric latency_mean_ps [format %.1f $mean]
  metric latency_sd_ps [format %.1f [expr { sqrt($square / [llength $late]) }]]
  metric latency_min_ps [format %.1f [tcl::mathfunc::min {*}$late]]
  metric latency_max_ps [format %.1f [tcl::mathfunc::max {*}$late]]
  metric latency_mid_mean_ps [format %.1f [mean_of $middle]]

  # Compare each SRAM's clock with the registers that talk to it
  foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set own [pin_arrival [cell_pin $sram clk]]
    set near {}
    foreach name [macro_neighbours $sram] {
      if { [dict exists $register_times $name] } {
        lappend near [dict get $register_times $name]
      }
    }
    if { $own eq "" || [llength $near] == 0 } {
      puts "METRICS ERROR [plain $sram] has clock arrival '$own' and [llength $near] registers with one"
      exit 1
    }
    puts [format "SRAM %s arrival %.1f lead %.1f registers %d" [plain $sram] [expr { $own - $port_late }] \
      [expr { [mean_of $near] - $own }] [llength $near]]
  }
  foreach partition [get_cells -filter "ref_name =~ ifd_*"] {
    puts [format "PARTITION %s pin %.1f" [plain $partition] \
      [expr { [pin_arrival [cell_pin $partition clk]] - $port_late }]]
  }

  # Sort the clock network's cells
  set counts [dict create clock_buffers 0 delay_buffers 0 delay_stages 0 dummy_loads 0 clock_other 0]
  set clock_nets [dict create]
  dict for {name cell} $network {
    set master [get_property $cell ref_name]
    set name [plain $cell]
    if { ![string match *_ASAP7_* $master] } {
      continue
    }
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        dict set clock_nets [[$iterm getNet] getName] 1
      }
    }
    if { [string match ICG* $master] } {
      continue
    }
    if { [regexp {(^|/)clkload\d+$} $name] } {
      dict incr counts dummy_loads
    } elseif { [regexp {(^|/)delaybuf_} $name] } {
      dict incr counts delay_buffers
    } elseif { [regexp {^clkdelay_|_delay_\d+$} $name] } {
      dict incr counts delay_stages
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      dict incr counts clock_buffers
    } else {
      dict incr counts clock_other
    }
  }
  dict for {name count} $counts {
    metric $name $count
  }

  # Find the clock gates on the port's net, directly and through buffers alone
  set port_net [[$block findBTerm clk] getNet]
  set trunk [list $port_net]
  set frontier [list $port_net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend trunk [$output getNet]
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  set gates 0
  set tied 0
  set direct 0
  set behind_buffers 0
  set root_gates {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    incr gates
    # A gate with its enable or test enable tied high passes the clock always
    foreach pin {ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
           [string match TIEHI* [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
        incr tied
        break
      }
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net eq $port_net } {
      incr direct
    }
    if { [lsearch -exact $trunk $clock_net] >= 0 } {
      incr behind_buffers
      if { [regexp {[./]u_icg$} [$inst getName]] } {
        lappend root_gates "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  metric clock_gates $gates
  metric clock_gates_tied_on $tied
  metric clock_gates_on_port_net $direct
  metric clock_gates_behind_port_buffers $behind_buffers
  metric root_gates [llength $root_gates]
  puts "ROOT [join $root_gates {, }]"

  # Count the cells and the hold repair's buffers, which OpenROAD names holdN
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  proc area_of { master dbu } {
    return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set hold_names [dict create]
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      incr macros
      set macro_area [expr { $macro_area + [area_of $master $dbu] }]
    } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      incr cells
      set cell_area [expr { $cell_area + [area_of $master $dbu] }]
      if { [regexp {(^|/)hold\d+$} [$inst getName]] } {
        dict set hold_names [$inst getName] 1
        set hold_area [expr { $hold_area + [area_of $master $dbu] }]
      }
    }
  }
  metric cells $cells
  metric cell_area_um2 [format %.1f $cell_area]
  metric macros $macros
  metric macro_area_um2 [format %.1f $macro_area]
  metric hold_buffers [dict size $hold_names]
  metric hold_buffer_area_um2 [format %.2f $hold_area]

  # Date each hold buffer by the first stage database that holds it
  set left $hold_names
  foreach file $::env(STAGES) {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $file
    set count 0
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
      set name [regsub -all {\\/} [$inst getName] /]
      if { [dict exists $left $name] } {
        dict unset left $name
        incr count
      }
    }
    odb::dbDatabase_destroy $stage_db
    metric hold_buffers_from_[file rootname [file tail $file]] $count
  }
  metric hold_buffers_from_final [dict size $left]

  # Measure the routed wires, vias aside, on clock and signal nets
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        dict set clock_nets [[$bterm getNet] getName] 1
      }
    }
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set clock_wire 0
  set signal_wire 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set length 0
    $walker begin [$net getWire]
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $shape] } {
        set segment [$shape cget -shape]
        if { ![$segment isVia] } {
          incr length [$segment getLength]
        }
      }
    }
    if { [dict exists $clock_nets [$net getName]] } {
      incr clock_wire $length
    } else {
      incr signal_wire $length
    }
  }
  metric clock_nets [dict size $clock_nets]
  metric clock_wire_um [format %.1f [expr { double($clock_wire) / $dbu }]]
  metric signal_wire_um [format %.1f [expr { double($signal_wire) / $dbu }]]
  puts "METRICS END"
  exit 0
}

if { $part eq "activity" } {
  set kit_dir $::env(KIT_DIR)

  # Read the design as the idle-power target does: typical Liberty, the three netlists, each copy's SPEF
  foreach file [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_TT_nldm_*] {
    if { ![string match *_SEQ_* [file tail $file]] } {
      read_liberty $file
    }
  }
  foreach file [glob $::env(SEQ_DIR)/asap7sc7p5t_SEQ_*_TT_nldm_*] {
    read_liberty $file
  }
  foreach file [glob $kit_dir/lib/NLDM/fakeram_256x*.lib] {
    read_liberty $file
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design ifd_top
  foreach {instance spef} $::env(SPEFS) {
    if { $instance eq "top" } {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_saif -scope $::env(SCOPE) $::env(SAIF)
  report_activity_annotation

  # Add up each level's standard cells, and the part in the clock network
  set network [clock_cells]
  set sums [dict create]
  foreach inst [sta::network_leaf_instances] {
    if { ![string match *_ASAP7_* [get_property $inst ref_name]] } {
      continue
    }
    set name [get_full_name $inst]
    set level ifd_top
    if { [regexp {^u_lane\d/} $name] } {
      set level ifd_lane
    } elseif { [string match u_decision/* $name] } {
      set level ifd_decision
    }
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set kinds [expr { [dict exists $network $name] ? {all clock} : {all} }]
    foreach kind $kinds {
      set key "$level $kind"
      dict set sums $key [expr { ([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $power }]
    }
  }
  dict for {key power} $sums {
    puts [format "POWER %s %.6f" $key [expr { $power * 1e3 }]]
  }
  puts "METRICS END"
  exit 0
}

puts "METRICS ERROR unknown part '$part'"
exit 1
