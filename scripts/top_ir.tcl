# Static drop of the top

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr { [info exists ::env(TOP_IR_BUILD)] ? $::env(TOP_IR_BUILD) : "$root/build" }]
set runs [expr { [info exists ::env(TOP_IR_SIGNOFF)] ? $::env(TOP_IR_SIGNOFF) : "$build/signoff" }]

# The respin revision reads the respin top's run and the respun partitions' databases and runs
set revision [expr { [info exists ::env(TOP_IR_REVISION)] ? $::env(TOP_IR_REVISION) : "base" }]
set folders [dict get {
  base   {ifd_top ifd_top ifd_lane ifd_lane ifd_decision ifd_decision}
  respin {ifd_top ifd_top_respin ifd_lane ifd_lane_rounding ifd_decision ifd_decision_sticky}
} $revision]
proc folder { level } {
  return [dict get $::folders $level]
}
set work [expr { [info exists ::env(TOP_IR_WORK)] ? $::env(TOP_IR_WORK) : "$root/build/checks/top_ir[expr { $revision eq "base" ? "" : "_$revision" }]" }]
set top_odb [expr { [info exists ::env(TOP_IR_ODB)] ? $::env(TOP_IR_ODB) : "$build/[folder ifd_top]/6_final.odb" }]
set partitions {ifd_lane {u_lane0 u_lane1 u_lane2 u_lane3} ifd_decision {u_decision}}
set rails {VDD VSS}

# Take the currents from the typical-corner power at its own supply. The limits share the
# specification's 2% of the nominal 0.7 V as sign-off computes it: 1.25% for the top's share, and 2%
# for the top's share plus a partition's own. The stricter reading against 0.63 V is printed beside.
set volts 0.7
set supply 0.63
set top_limit_mv [expr { 0.0125 * $volts * 1e3 }]
set total_limit_mv [expr { 0.02 * $volts * 1e3 }]

proc fail { text } {
  puts "top_ir: $text"
  puts "TOP_IR FAIL"
  exit 1
}

proc run_dir { level } {
  if { [info exists ::env(TOP_IR_RUN_$level)] } {
    return $::env(TOP_IR_RUN_$level)
  }
  return "$::runs/[folder $level]"
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Index of the entry of a sorted list nearest to a value
proc nearest { values value } {
  set low 0
  set high [expr { [llength $values] - 1 }]
  while { $high - $low > 1 } {
    set middle [expr { ($low + $high) / 2 }]
    if { [lindex $values $middle] <= $value } {
      set low $middle
    } else {
      set high $middle
    }
  }
  if { abs([lindex $values $high] - $value) < abs([lindex $values $low] - $value) } {
    return $high
  }
  return $low
}

# A point of a partition's own coordinates in the top
proc place_point { orient x0 y0 width height x y } {
  switch $orient {
    R0 { return [list [expr { $x0 + $x }] [expr { $y0 + $y }]] }
    MY { return [list [expr { $x0 + $width - $x }] [expr { $y0 + $y }]] }
    MX { return [list [expr { $x0 + $x }] [expr { $y0 + $height - $y }]] }
    R180 { return [list [expr { $x0 + $width - $x }] [expr { $y0 + $height - $y }]] }
  }
  fail "orientation $orient is not handled"
}

proc place_rect { orient x0 y0 width height rect } {
  lassign $rect xa ya xb yb
  lassign [place_point $orient $x0 $y0 $width $height $xa $ya] x1 y1
  lassign [place_point $orient $x0 $y0 $width $height $xb $yb] x2 y2
  return [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
}

proc digest { path } {
  return [lindex [exec sha256sum $path] 0]
}

# Power added to each SRAM of a level, from its configuration
proc macro_power { level } {
  set added {}
  foreach {- master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read_text "$::root/signoff/$level.limits.toml"]] {
    dict set added $master [expr { $milliwatts * 1e-3 }]
  }
  return $added
}

# Per-instance power of a sign-off run, in W
proc instance_power { level } {
  set powers {}
  set channel [open "[run_dir $level]/power/instances.tsv"]
  gets $channel header
  if { [lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w" } {
    fail "[run_dir $level]/power/instances.tsv has an unexpected header: $header"
  }
  while { [gets $channel line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      fail "[run_dir $level]/power/instances.tsv: cannot parse \"$line\""
    }
    dict set powers [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
  return $powers
}

file mkdir $work
puts "top_ir: top $top_odb"

# Check the inputs
set missing {}
set files [list $top_odb "[run_dir ifd_top]/report.json" "[run_dir ifd_top]/power/instances.tsv" "$root/signoff/ifd_top.limits.toml"]
foreach level [dict keys $partitions] {
  lappend files "$build/[folder $level]/6_final.odb" "$build/[folder $level]/$level.lef" "[run_dir $level]/report.json" \
    "[run_dir $level]/power/instances.tsv" "$root/signoff/$level.limits.toml"
}
foreach path $files {
  if { ![file isfile $path] || [file size $path] == 0 } {
    lappend missing $path
  }
}
if { [llength $missing] > 0 } {
  fail "missing inputs: [join $missing {, }]"
}

# Check that each run read the database taken here
foreach level [dict keys $partitions] {
  if { [string first "\"[digest $build/[folder $level]/6_final.odb]\"" [read_text "[run_dir $level]/report.json"]] < 0 } {
    fail "the run in [run_dir $level] did not read $build/[folder $level]/6_final.odb"
  }
}

# A top given by hand may differ from the one its run read, and then takes that run's power by instance name
if { [string first "\"[digest $top_odb]\"" [read_text "[run_dir ifd_top]/report.json"]] < 0 } {
  if { ![info exists ::env(TOP_IR_ODB)] } {
    fail "the run in [run_dir ifd_top] did not read $top_odb"
  }
  puts "top_ir: note: the run in [run_dir ifd_top] did not read $top_odb, so its power is taken by instance name"
}

# Read the partitions' own power and drop
foreach level [dict keys $partitions] {
  set report [read_text "[run_dir $level]/report.json"]
  if { ![regexp {"figures": \{[^\}]*"power_mw": ([0-9.eE+-]+)} $report - milliwatts] } {
    fail "no power_mw in [run_dir $level]/report.json"
  }
  dict set level_power $level [expr { $milliwatts * 1e-3 }]
  foreach rail $rails {
    if { ![regexp "\"name\": \"drop/$rail\",\\s*\"status\": \"\[a-z\]+\",\\s*\"text\": \"\[^\"\]*, (\[0-9.\]+) mV at" $report - drop] } {
      fail "no drop/$rail item in [run_dir $level]/report.json"
    }
    dict set own_drop $level $rail $drop
  }
  puts [format "top_ir: %s run: %.2f mW, own drop %.2f mV (VDD) and %.2f mV (VSS)" $level \
    [expr { [dict get $level_power $level] * 1e3 }] [dict get $own_drop $level VDD] [dict get $own_drop $level VSS]]
}

# Spread each partition's power over the vias from its M5 straps to its M6 pins
foreach level [dict keys $partitions] {
  set part_db [odb::dbDatabase_create]
  odb::read_db $part_db "$build/[folder $level]/6_final.odb"
  set part_block [[$part_db getChip] getBlock]

  # Collect the via points of each rail
  array unset load
  array unset columns
  foreach rail $rails {
    if { [$part_block findNet $rail] eq "NULL" } {
      fail "$level has no net $rail"
    }
    foreach wire [[$part_block findNet $rail] getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getTechVia]
        set bottom [expr { $via ne "NULL" ? [$via getBottomLayer] : [[$box getBlockVia] getBottomLayer] }]
        if { [$bottom getName] eq "M5" } {
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          set load($rail,$y,$x) 0.0
          lappend columns($rail,$y) $x
        }
      }
    }
    set rows($rail) {}
    foreach key [array names columns $rail,*] {
      set columns($key) [lsort -integer -unique $columns($key)]
      lappend rows($rail) [lindex [split $key ,] 1]
    }
    set rows($rail) [lsort -integer $rows($rail)]
    if { [llength $rows($rail)] == 0 } {
      fail "$level has no M5 to M6 via on $rail"
    }
  }

  # Give each cell to the nearest via row and the nearest via in it, and spread an SRAM over the vias above it
  set powers [instance_power $level]
  set added [macro_power $level]
  set found 0
  set listed 0.0
  set extra 0.0
  foreach inst [$part_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![dict exists $powers $name] } {
      continue
    }
    incr found
    set watts [dict get $powers $name]
    set listed [expr { $listed + $watts }]
    set master [[$inst getMaster] getName]
    if { [dict exists $added $master] } {
      set watts [expr { $watts + [dict get $added $master] }]
      set extra [expr { $extra + [dict get $added $master] }]
    }
    set bbox [$inst getBBox]
    foreach rail $rails {
      set covered {}
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        foreach y $rows($rail) {
          if { $y < [$bbox yMin] || $y > [$bbox yMax] } {
            continue
          }
          foreach x $columns($rail,$y) {
            if { $x >= [$bbox xMin] && $x <= [$bbox xMax] } {
              lappend covered $y $x
            }
          }
        }
      }
      if { [llength $covered] == 0 } {
        set y [lindex $rows($rail) [nearest $rows($rail) [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]]]
        set x [lindex $columns($rail,$y) [nearest $columns($rail,$y) [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]]]
        set covered [list $y $x]
      }
      set share [expr { $watts / ([llength $covered] / 2) }]
      foreach {y x} $covered {
        set load($rail,$y,$x) [expr { $load($rail,$y,$x) + $share }]
      }
    }
  }
  if { $found != [dict size $powers] } {
    fail "$level: [expr { [dict size $powers] - $found }] instances of the power report are not in $build/[folder $level]/6_final.odb"
  }
  set total [expr { $listed + $extra }]
  if { abs($total - [dict get $level_power $level]) > 0.001 * [dict get $level_power $level] } {
    fail [format "%s: instances and SRAMs add up to %.3f mW, the run reports %.3f mW" $level \
      [expr { $total * 1e3 }] [expr { [dict get $level_power $level] * 1e3 }]]
  }
  foreach rail $rails {
    set points {}
    foreach key [array names load $rail,*] {
      lassign [split $key ,] - y x
      lappend points [list $x $y $load($key)]
    }
    dict set via_points $level $rail $points
  }
  puts [format "top_ir: %s: %d instances, %.2f mW listed and %.2f mW added to its SRAMs, on %d VDD and %d VSS vias" \
    $level $found [expr { $listed * 1e3 }] [expr { $extra * 1e3 }] \
    [llength [dict get $via_points $level VDD]] [llength [dict get $via_points $level VSS]]]
  odb::dbDatabase_destroy $part_db
}

# Read the supply pins of each partition's LEF
foreach level [dict keys $partitions] {
  set lef_pins {}
  foreach rail $rails {
    set lef [read_text "$build/[folder $level]/$level.lef"]
    set start [string first "PIN $rail\n" $lef]
    set end [string first "END $rail\n" $lef $start]
    if { $start < 0 || $end < 0 } {
      fail "no $rail pin in $build/[folder $level]/$level.lef"
    }
    set body [string range $lef $start $end]
    set layer ""
    foreach line [split $body "\n"] {
      if { [regexp {^\s*LAYER\s+(\S+)} $line - layer] } {
        continue
      }
      if { [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line - xa ya xb yb] } {
        dict lappend lef_pins $rail [list $layer [expr { round($xa * 1000) }] [expr { round($ya * 1000) }] \
          [expr { round($xb * 1000) }] [expr { round($yb * 1000) }]]
      }
    }
  }
  dict set partition_pins $level $lef_pins
}

# Read the top
read_db $top_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if { [$block getDbUnitsPerMicron] != 1000 } {
  fail "the top uses [$block getDbUnitsPerMicron] units a um, the script expects 1000"
}
foreach layer [$tech getLayers] {
  if { [$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] <= 7 && [$layer getName] ne "V0" } {
    lappend resistances "[$layer getName] [format %.3g [$layer getResistance]]"
  }
}
puts "top_ir: grid resistances (ohm a square or a cut): [join $resistances {, }]"

# Check that the top was built with each partition's present supply pins
foreach level [dict keys $partitions] {
  set master [[ord::get_db] findMaster $level]
  if { $master eq "NULL" } {
    fail "the top has no master $level"
  }
  foreach rail $rails {
    set db_pins {}
    foreach mpin [[$master findMTerm $rail] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend db_pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort $db_pins] ne [lsort [dict get $partition_pins $level $rail]] } {
      fail "the $rail pins of $level in the top differ from $build/[folder $level]/$level.lef"
    }
  }
}

# Make sink masters with one small M6 pin each
set sink_lib [odb::dbLib_create [ord::get_db] top_ir_sinks $tech]
set sink_size 288
foreach rail $rails {
  set master [odb::dbMaster_create $sink_lib top_ir_sink_$rail]
  $master setType CORE
  $master setWidth $sink_size
  $master setHeight $sink_size
  set mterm [odb::dbMTerm_create $master $rail INOUT [expr { $rail eq "VDD" ? "POWER" : "GROUND" }]]
  odb::dbBox_create [odb::dbMPin_create $mterm] [$tech findLayer M6] 0 0 $sink_size $sink_size
  $master setFrozen
  dict set sink_master $rail $master
}

# Announce the new masters, since the timer crashes on an instance whose master it has never seen
[ord::get_db] triggerPostReadLef $tech $sink_lib

# Turn each partition's pins into wires and hang its current on them
set sink_count 0
set group {}
foreach {level instances} $partitions {
  set master [[ord::get_db] findMaster $level]
  foreach name $instances {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $level } {
      fail "the top has no instance $name of $level"
    }
    set orient [$inst getOrient]
    set x0 [[$inst getBBox] xMin]
    set y0 [[$inst getBBox] yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach rail $rails {
      set iterm [$inst findITerm $rail]
      set net [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
      if { $net eq "NULL" || [$net getName] ne $rail } {
        fail "$name/$rail is not on net $rail"
      }
      $iterm disconnect
      set wire [odb::dbSWire_create $net ROUTED]
      set pin_rects {}
      foreach pin [dict get $partition_pins $level $rail] {
        set rect [place_rect $orient $x0 $y0 $width $height [lrange $pin 1 4]]
        lappend pin_rects $rect
        odb::dbSBox_create $wire [$tech findLayer [lindex $pin 0]] {*}$rect STRIPE
      }
      foreach point [dict get $via_points $level $rail] {
        lassign $point x y watts
        lassign [place_point $orient $x0 $y0 $width $height $x $y] x y
        set on_pin 0
        foreach rect $pin_rects {
          lassign $rect xa ya xb yb
          if { $x >= $xa && $x <= $xb && $y >= $ya && $y <= $yb } {
            set on_pin 1
            break
          }
        }
        if { !$on_pin } {
          fail "a $rail via of $level at ([expr { $x / 1e3 }], [expr { $y / 1e3 }]) in $name lies on no $rail pin"
        }
        if { $watts == 0.0 } {
          continue
        }
        set sink [odb::dbInst_create $block [dict get $sink_master $rail] "top_ir_sink_${rail}_${name}_[incr sink_count]"]
        $sink setLocation [expr { $x - $sink_size / 2 }] [expr { $y - $sink_size / 2 }]
        $sink setPlacementStatus FIRM
        [$sink findITerm $rail] connect $net
        psm::set_inst_power $sink [sta::cmd_scene] $watts
        dict set group [$sink getName] $name
      }
    }
  }
}
puts "top_ir: $sink_count current sinks on the partitions' pins"

# Set the power of the top's own cells
set powers [instance_power ifd_top]
set added [macro_power ifd_top]
set own_power 0.0
set found 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $partitions $master] || [string match top_ir_sink_* $master] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { ![dict exists $powers $name] } {
    continue
  }
  incr found
  set watts [dict get $powers $name]
  if { [dict exists $added $master] } {
    set watts [expr { $watts + [dict get $added $master] }]
  }
  set own_power [expr { $own_power + $watts }]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
foreach level [dict keys $partitions] {
  foreach name [dict get $partitions $level] {
    dict unset powers $name
  }
}
if { $found != [dict size $powers] } {
  fail "[expr { [dict size $powers] - $found }] instances of the top's power report are not in $top_odb"
}
puts [format "top_ir: top's own cells: %d instances, %.2f mW with its SRAMs" $found [expr { $own_power * 1e3 }]]

# Count the top's run only if its power is its own cells' and every partition's
set report [read_text "[run_dir ifd_top]/report.json"]
if { ![regexp {"figures": \{[^\}]*"power_mw": ([0-9.eE+-]+)} $report - top_milliwatts] } {
  fail "no power_mw in [run_dir ifd_top]/report.json"
}
set expected $own_power
set terms {}
foreach level [dict keys $partitions] {
  set count [llength [dict get $partitions $level]]
  set expected [expr { $expected + $count * [dict get $level_power $level] }]
  lappend terms [format "%d x %.3f mW (%s)" $count [expr { [dict get $level_power $level] * 1e3 }] [folder $level]]
}
set balance [format "%s + %.3f mW own = %.3f mW, the run reports %.3f mW" [join $terms " + "] \
  [expr { $own_power * 1e3 }] [expr { $expected * 1e3 }] $top_milliwatts]
if { abs($expected * 1e3 - $top_milliwatts) > 0.01 } {
  fail "[folder ifd_top] power does not balance: $balance"
}
puts "TOP_IR power [folder ifd_top]: $balance"

# Feed each rail over the whole length of its top pins on their highest layer
foreach rail $rails {
  set net [$block findNet $rail]
  set pin_boxes {}
  set top_level 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if { $level > $top_level } {
          set top_level $level
          set pin_boxes {}
        }
        if { $level == $top_level } {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if { [llength $pin_boxes] == 0 } {
    fail "$rail has no top pins"
  }
  set channel [open $work/$rail.sources w]
  foreach box $pin_boxes {
    lassign $box xa ya xb yb
    set side [expr { min($xb - $xa, $yb - $ya) }]
    for {set x [expr { $xa + $side / 2.0 }]} {$x < $xb} {set x [expr { $x + $side }]} {
      for {set y [expr { $ya + $side / 2.0 }]} {$y < $yb} {set y [expr { $y + $side }]} {
        puts $channel [format "%.4f,%.4f,%.4f,%s" [expr { $x / 1e3 }] [expr { $y / 1e3 }] [expr { $side / 1e3 }] \
          [expr { $rail eq "VDD" ? $volts : 0.0 }]]
      }
    }
  }
  close $channel
  puts "top_ir: $rail fed over [llength $pin_boxes] pin shapes on [[$tech findRoutingLayer $top_level] getName]"
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail $rails {
  puts "top_ir: solving $rail"
  if { [catch { analyze_power_grid -net $rail -vsrc $work/$rail.sources -voltage_file $work/$rail.voltage.csv } error] } {
    fail "analyze_power_grid on $rail failed: $error"
  }
}

# Take the worst drop of each partition's pins and of the top's own cells
set failed 0
set results [open $work/results.txt w]
foreach rail $rails {
  set worst {}
  set channel [open $work/$rail.voltage.csv]
  gets $channel header
  set lines 0
  while { [gets $channel line] >= 0 } {
    lassign [split $line ,] name - - x y voltage
    if { ![string is double -strict $voltage] } {
      fail "$work/$rail.voltage.csv: cannot parse \"$line\""
    }
    incr lines
    set drop [expr { 1e3 * ($rail eq "VDD" ? $volts - $voltage : $voltage) }]
    set owner [expr { [dict exists $group $name] ? [dict get $group $name] : "top" }]
    if { ![dict exists $worst $owner] || $drop > [lindex [dict get $worst $owner] 0] } {
      dict set worst $owner [list $drop $x $y $name]
    }
  }
  close $channel
  if { $lines == 0 } {
    fail "$work/$rail.voltage.csv is empty"
  }
  foreach owner [concat top [concat {*}[dict values $partitions]]] {
    if { ![dict exists $worst $owner] } {
      fail "no $rail voltage at $owner"
    }
    lassign [dict get $worst $owner] drop x y name
    if { $owner eq "top" } {
      set level ifd_top
      set own 0.0
      set where "$name ($x, $y)"
    } else {
      set level [[[$block findInst $owner] getMaster] getName]
      set own [dict get $own_drop $level $rail]
      set where "pins ($x, $y)"
    }
    set total [expr { $drop + $own }]
    set verdict [expr { $drop <= $top_limit_mv && $total <= $total_limit_mv ? "PASS" : "FAIL" }]
    if { $verdict eq "FAIL" } {
      set failed 1
    }
    set line [format "TOP_IR %s %-10s top %5.2f mV (%.2f%%) + own %4.2f mV = %5.2f mV (%.2f%%; %.2f%% of %.2f V), limits %.2f and %.2f mV, at %s %s" \
      $rail $owner $drop [expr { $drop / $volts / 10 }] $own $total [expr { $total / $volts / 10 }] \
      [expr { $total / $supply / 10 }] $supply $top_limit_mv $total_limit_mv $where $verdict]
    puts $line
    puts $results $line
  }
}
close $results

if { $failed } {
  puts "TOP_IR FAIL"
  exit 1
}
puts "TOP_IR PASS"
