# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set kit_dir [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set work [expr { [info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "$root/build/checks/flat_timing" }]
set stage [expr { [info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "newest" }]
set jobs [expr { [info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 2 }]
set levels {ifd_lane ifd_decision ifd_top}
set instances {ifd_lane {u_lane0 u_lane1 u_lane2 u_lane3} ifd_decision {u_decision} ifd_top {{}}}
set max_layers {ifd_lane M6 ifd_decision M6 ifd_top M7}
# Each revision's level for each cell; the respin top is the base top's netlist and wires
set revisions {
  base   {ifd_lane ifd_lane          ifd_decision ifd_decision        ifd_top ifd_top}
  respin {ifd_lane ifd_lane_rounding ifd_decision ifd_decision_sticky ifd_top ifd_top_respin}
}
set modes {func shift}
set corners {slow SS fast FF}

proc fail { text } {
  puts "flat_timing: $text"
  puts "FLAT_TIMING FAIL"
  exit 1
}

proc newer { file than } {
  return [expr { [file exists $file] && [file mtime $file] >= [file mtime $than] }]
}

# One mode at one corner
if { [info exists ::env(FLAT_MODE)] } {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set revision $::env(FLAT_REVISION)
  set name [expr { $revision eq "base" ? "" : "${revision}_" }]${mode}_$corner
  set result [open $work/result_$name.txt w]

  # Read the corner's Liberty, with the clock gates from the run-time copy
  foreach file [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_[dict get $corners $corner]_nldm_*] {
    if { ![string match *_SEQ_* [file tail $file]] } {
      read_liberty $file
    }
  }
  foreach file [glob $work/lib/asap7sc7p5t_SEQ_*_[dict get $corners $corner]_nldm_*] {
    read_liberty $file
  }
  foreach file [glob $kit_dir/lib/NLDM/fakeram_256x*.lib] {
    read_liberty $file
  }

  # Link the three netlists at the top
  foreach level $levels {
    read_verilog $::env(FLAT_NETLIST_${revision}_$level)
  }
  if { ![link_design ifd_top] } {
    puts $result "error link"
    close $result
    exit 1
  }

  # Annotate each copy of each level. Once routed, the files come from scripts/spef_merge.py, which
  # joins the partition's half and the top's half of each crossing net in the top's file
  foreach level $levels {
    set spef $::env(FLAT_SPEF_${revision}_${level}_$corner)
    if { [info exists ::env(FLAT_MERGED_${revision}_$corner)] } {
      set spef $::env(FLAT_MERGED_${revision}_$corner)/$level.spef
    }
    foreach instance [dict get $instances $level] {
      if { $instance eq "" } {
        read_spef $spef
      } else {
        read_spef -path $instance $spef
      }
    }
  }
  # Count drivers of loaded nets that have no parasitics; unloaded outputs need none
  report_parasitic_annotation -report_unannotated > $work/annotation_$name.txt
  set channel [open $work/annotation_$name.txt]
  set listing 0
  set listed 0
  set unannotated 0
  set unannotated_names {}
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if { [regexp {^Found \d+ unannotated drivers} $name] } {
      set listing 1
      set listed 1
    } elseif { [string match Found* $name] } {
      set listing 0
    } elseif { $listing && $name ne "" } {
      set net ""
      if { [set pin [get_pins -quiet $name]] ne "" } {
        set net [get_nets -quiet -of_objects $pin]
      } elseif { [get_ports -quiet $name] ne "" } {
        set net [get_nets -quiet $name]
      } else {
        # Count a driver that cannot be looked up, rather than pass it
        incr unannotated
        lappend unannotated_names $name
        continue
      }
      # A driver on no net, such as a spare gate's output, loads nothing
      if { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
        incr unannotated
        lappend unannotated_names $name
      }
    }
  }
  close $channel
  # A report without its count is no count, so the judge finds no number here
  if { !$listed } {
    set unannotated "unreported"
  }

  # Read the mode's constraints. Once routed, they are the top's sign-off's own resolution of them for
  # this mode and corner: its port budgets count from a register clock pin that it picks near the mean
  # arrival of the top's registers, and the project SDC read flat would pick one among all the
  # partitions' registers as well, which moved report_ready's budget by the difference.
  set ::clock_tree_built $::env(FLAT_ROUTED_$revision)
  if { [info exists ::env(FLAT_SDC_${revision}_${mode}_$corner)] } {
    # The sign-off writes it in ns and fF; the reports below stay in ps
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(FLAT_SDC_${revision}_${mode}_$corner)
    set_cmd_units -time ps -capacitance fF
  } else {
    read_sdc $root/constraints/ifd_top_$mode.sdc
  }
  if { $::env(FLAT_ROUTED_$revision) } {
    set_propagated_clock [all_clocks]
  }

  # Count register clock pins that no clock reaches
  check_setup -verbose -no_clock > $work/unclocked_$name.txt
  set channel [open $work/unclocked_$name.txt]
  set unclocked 0
  regexp {There (?:is|are) (\d+) unclocked register} [read $channel] -> unclocked
  close $channel

  # Report the worst paths and the totals
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  puts $result "setup [sta::worst_slack_cmd max]"
  puts $result "setup_tns [sta::total_negative_slack_cmd max]"
  puts $result "hold [sta::worst_slack_cmd min]"
  puts $result "hold_tns [sta::total_negative_slack_cmd min]"
  puts $result "unclocked $unclocked"
  puts $result "unannotated $unannotated"
  puts $result [list unannotated_names [lrange $unannotated_names 0 4]]
  close $result
  exit 0
}

# Write a placed level's netlist and estimated parasitics in an openroad session of its own
proc placed_views { level database } {
  global work kit_dir max_layers
  set netlist $work/$level.place.v
  set spef $work/$level.place.spef
  if { [newer $netlist $database] && [newer $spef $database] } {
    return [list $netlist $spef]
  }
  puts "flat_timing: $level: writing the netlist and placement parasitics of [file tail $database]"
  set script [open $work/views_$level.tcl w]
  puts $script "source $kit_dir/liberty_suppressions.tcl"
  puts $script "foreach file \[glob $kit_dir/lib/NLDM/asap7sc7p5t_*_SS_nldm_*\] { read_liberty \$file }"
  puts $script "foreach file \[glob $kit_dir/lib/NLDM/fakeram_256x*.lib\] { read_liberty \$file }"
  puts $script "read_db $database"
  puts $script "write_verilog $netlist"
  puts $script "source $kit_dir/setRC.tcl"
  puts $script "set_routing_layers -signal M2-[dict get $max_layers $level] -clock M4-[dict get $max_layers $level]"
  puts $script "estimate_parasitics -placement -spef_file $spef"
  close $script
  file delete $netlist $spef
  if { [catch { exec openroad -exit -no_init -threads 1 $work/views_$level.tcl >& $work/views_$level.log } message] } {
    fail "$level: openroad failed writing views ($message), see $work/views_$level.log"
  }
  if { ![newer $netlist $database] || ![newer $spef $database] } {
    fail "$level: views were not written, see $work/views_$level.log"
  }
  return [list $netlist $spef]
}

file mkdir $work $work/lib

# Choose each level's views, revision by revision. The respin levels have no placed database of
# their own, so a run at the place stage times the base alone.
if { $stage eq "place" } {
  puts "flat_timing: respin: not timed at the place stage, since its levels exist only as routed databases"
  set revisions [dict filter $revisions key base]
}
foreach {revision cells} $revisions {
  set label [expr { $revision eq "base" ? "" : "$revision " }]
  set routed 1
  foreach {cell level} $cells {
    set arguments [list python3 $root/scripts/level_views.py $level --stage $stage]
    if { $stage ne "place" } {
      lappend arguments --spef
    }
    if { [catch { exec {*}$arguments } views] } {
      fail "cannot run: $views"
    }
    lassign $views level_stage database netlist slow_spef fast_spef signoff
    if { $level_stage eq "place" } {
      set routed 0
      lassign [placed_views $level $database] netlist slow_spef
      set fast_spef $slow_spef
      puts "flat_timing: $level: place stage, [file tail $database], placement parasitics estimated in [file tail $slow_spef]"
    } else {
      if { $signoff eq "flow" } {
        puts "flat_timing: $level: final stage, [file tail $database], netlist and SPEF of the flow's own extraction"
      } else {
        puts "flat_timing: $level: final stage, [file tail $database], netlist and SPEF of the sign-off run in $signoff"
      }
    }
    if { [info exists ::env(FLAT_SPEF_$level)] } {
      set slow_spef $::env(FLAT_SPEF_$level)
      set fast_spef $::env(FLAT_SPEF_$level)
      puts "flat_timing: $level: SPEF given: $slow_spef"
    }
    foreach file [list $netlist $slow_spef $fast_spef] {
      if { ![file exists $file] } {
        fail "$level: $file is missing"
      }
    }
    set ::env(FLAT_NETLIST_${revision}_$cell) $netlist
    if { $cell eq "ifd_top" } {
      set top_signoff $signoff
    }
    set ::env(FLAT_SPEF_${revision}_${cell}_slow) $slow_spef
    set ::env(FLAT_SPEF_${revision}_${cell}_fast) $fast_spef
  }
  if { !$routed } {
    puts "flat_timing: clocks are ideal and parasitics estimated, since not every level is routed; figures are indicative only"
  }
  set ::env(FLAT_ROUTED_$revision) $routed
  dict set routed_revisions $revision $routed

  # Once routed, join each corner's SPEFs into one, and take each mode's constraints as the top's
  # sign-off run resolved them
  if { $routed } {
    foreach corner [dict keys $corners] {
      set merged $work/spef_[expr { $revision eq "base" ? "" : "${revision}_" }]$corner
      file delete -force $merged
      if { [catch { exec python3 $root/scripts/spef_merge.py $merged $::env(FLAT_SPEF_${revision}_ifd_top_$corner) \
                      ifd_lane=$::env(FLAT_SPEF_${revision}_ifd_lane_$corner) \
                      ifd_decision=$::env(FLAT_SPEF_${revision}_ifd_decision_$corner) } message] } {
        fail "cannot merge the $label$corner SPEFs: $message"
      }
      puts $message
      set ::env(FLAT_MERGED_${revision}_$corner) $merged
      foreach mode $modes {
        if { $top_signoff eq "flow" && $revision ne "base" } {
          fail "$revision $mode $corner: no sign-off run on the top's database, whose constraints it would read"
        }
        if { $top_signoff eq "flow" } {
          puts "flat_timing: $mode $corner: no sign-off run on the top's database, so the project SDC is read flat"
          continue
        }
        set effective $top_signoff/timing/$mode/[dict get $corners $corner]/effective.sdc
        if { ![file exists $effective] } {
          fail "$effective is missing"
        }
        set ::env(FLAT_SDC_${revision}_${mode}_$corner) $effective
        puts "flat_timing: $label$mode $corner: constraints from $effective"
      }
    }
  }
}

# Copy the clock gates' Liberty without the condition on the enabled clock arc.
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave
# every gated register untimed in the shift mode.
foreach file [glob $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if { $count == 0 && [string match *ICGx* $text] } {
    fail "the clock-gate arc was not found in [file tail $file]"
  }
  set channel [open $work/lib/[file tail $file] w]
  puts -nonewline $channel $text
  close $channel
}

# Start one session per revision, mode and corner, a few at a time
set sessions {}
foreach revision [dict keys $revisions] {
  foreach mode $modes {
    foreach corner [dict keys $corners] {
      lappend sessions [list $revision $mode $corner [expr { $revision eq "base" ? "" : "${revision}_" }]${mode}_$corner]
    }
  }
}
set running {}
set script [file normalize [info script]]
foreach session $sessions {
  file delete -force $work/result_[lindex $session 3].txt
}
set waiting $sessions
while { [llength $waiting] > 0 || [llength $running] > 0 } {
  while { [llength $running] < $jobs && [llength $waiting] > 0 } {
    lassign [lindex $waiting 0] revision mode corner name
    set waiting [lrange $waiting 1 end]
    set ::env(FLAT_REVISION) $revision
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set pid [exec sta -exit -no_init -threads 1 $script >& $work/$name.log &]
    puts "flat_timing: timing [expr { $revision eq "base" ? "" : "the $revision " }]$mode at the $corner corner (log $work/$name.log)"
    lappend running [list $pid $mode $corner]
  }
  after 5000
  set still {}
  foreach job $running {
    # A finished session is gone from /proc or left as a zombie
    if { ![catch { exec cat /proc/[lindex $job 0]/stat } stat] && [lindex [split $stat] 2] ne "Z" } {
      lappend still $job
    }
  }
  set running $still
}
unset ::env(FLAT_REVISION) ::env(FLAT_MODE) ::env(FLAT_CORNER)

# Collect the slacks, converted from seconds. The base keeps its figure names, and the respin's
# carry its name.
set failed 0
foreach session $sessions {
  lassign $session revision mode corner name
  set routed [dict get $routed_revisions $revision]
  set label [expr { $revision eq "base" ? "" : "$revision " }]
  set file $work/result_$name.txt
  set values {}
  if { [file exists $file] } {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if { [llength $line] == 2 } {
        dict set values {*}$line
      }
    }
    close $channel
  }
  set missing 0
  foreach key {setup setup_tns hold hold_tns unclocked unannotated} {
    if { ![dict exists $values $key] || ![string is double -strict [dict get $values $key]] } {
      set missing 1
    }
  }
  if { $missing } {
    puts "flat_timing: $label$mode $corner: no result, see $work/$name.log"
    set failed 1
    continue
  }
  set figures {}
  foreach key {setup setup_tns hold hold_tns} {
    dict set figures $key [expr { [dict get $values $key] * 1e12 }]
  }
  set unclocked [dict get $values unclocked]
  set unannotated [dict get $values unannotated]

  # Judge slack, clocking and, once routed, the parasitics
  set verdict [expr { [dict get $figures setup] < 0 || [dict get $figures hold] < 0 || $unclocked > 0 ||
                      ($routed && $unannotated > 0) ? "FAIL" : "ok" }]
  puts [format "flat_timing: %s%-5s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %d unclocked registers, %d loaded drivers without parasitics: %s" \
    $label $mode $corner [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures hold] \
    [dict get $figures hold_tns] $unclocked $unannotated $verdict]
  foreach key {setup setup_tns hold hold_tns} {
    if { $revision eq "base" } {
      puts [format "FIGURE flat_%s_%s_%s_ps %.1f" $key $mode $corner [dict get $figures $key]]
    } else {
      puts [format "FIGURE flat_%s_%s_%s_%s_ps %.1f" $revision $key $mode $corner [dict get $figures $key]]
    }
  }
  if { $routed && $unannotated > 0 && [dict exists $values unannotated_names] } {
    puts "flat_timing: $label$mode $corner: loaded drivers without parasitics, first [join [dict get $values unannotated_names] {, }]"
  }
  if { $verdict ne "ok" } {
    set failed 1
  }
}
if { $failed } {
  puts "FLAT_TIMING FAIL"
  exit 1
}
puts "FLAT_TIMING PASS"
exit 0
