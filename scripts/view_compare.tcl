# Timing views against flat timing

set root [file normalize [file join [file dirname [info script]] ..]]
set kit_dir [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set kit_corners {SS slow TT typical FF fast}

# Read the kit's cells of one corner, with the clock gates from the run-time copy
proc read_kit { work corner } {
  global kit_dir
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
    read_liberty [lindex [lsort [glob $work/lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*]] 0]
  }
  foreach file [lsort [glob $kit_dir/lib/NLDM/fakeram_256x*.lib]] {
    read_liberty $file
  }
}

# Read a sign-off constraint file, which is written in ns
proc read_constraints { file } {
  set_cmd_units -time ns -capacitance fF
  read_sdc $file
  set_cmd_units -time ps -capacitance fF
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc connected { pin } {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc worst { values } {
  set found INF
  foreach value $values {
    if { $value ne "INF" && ($found eq "INF" || $value < $found) } {
      set found $value
    }
  }
  return $found
}

# Worst setup and hold slack of the paths a search finds, in ps
proc path_slacks { args } {
  set setup INF
  set hold INF
  foreach end [find_timing_paths {*}$args -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set value [expr { [$end slack] * 1e12 }]
    if { [$end min_max] eq "max" } {
      set setup [worst [list $setup $value]]
    } else {
      set hold [worst [list $hold $value]]
    }
  }
  return [list $setup $hold]
}

# Search the paths through a pin to the endpoints in its fanout. The pin slack that the timer keeps
# is not used, because it shares one required time among launch clocks with different
# reconvergence credit, which left a decision input 71 ps kinder than its worst path.
proc pin_slacks { pin } {
  set found {INF INF}
  if { [$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" } {
    return [path_slacks -to $pin]
  }
  set ends [get_fanout -from $pin -endpoints_only -flat]
  if { [llength $ends] > 0 } {
    set option [expr { [$pin is_top_level_port] ? "-from" : "-through" }]
    set found [path_slacks $option $pin -to $ends]
  }
  # A check at the pin itself, as at a view's input
  if { [$pin is_leaf] && [sta::pin_direction $pin] eq "input" } {
    lassign $found setup hold
    lassign [path_slacks -to $pin] own_setup own_hold
    set found [list [worst [list $setup $own_setup]] [worst [list $hold $own_hold]]]
  }
  return $found
}

proc report_annotation { result } {
  set text [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> count] } {
    error "no count in report_parasitic_annotation"
  }
  puts $result "unannotated\t$count"
}

proc report_ports { result } {
  set iterator [[sta::top_instance] pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { [sta::pin_direction $pin] ni {input output bidirect} } {
      continue
    }
    if { [sta::is_clock $pin] } {
      puts $result [join [list port [get_full_name $pin] clock INF INF paths] "\t"]
      continue
    }
    puts $result [join [list port [get_full_name $pin] signal {*}[pin_slacks $pin] paths] "\t"]
  }
  $iterator finish
}

# One session, set up by the file that VIEW_COMPARE_SESSION names
if { [info exists ::env(VIEW_COMPARE_SESSION)] } {
  source $::env(VIEW_COMPARE_SESSION)
  set result [open $session(result).part w]
  read_kit $session(work) $session(corner)
  foreach file $session(libraries) {
    read_liberty $file
  }
  foreach file $session(netlists) {
    read_verilog $file
  }
  if { ![link_design $session(design)] } {
    error "cannot link $session(design)"
  }

  # Top netlist on the partitions' views, as the top is signed off
  if { $session(kind) eq "hier" } {
    read_spef $session(spef)
    read_constraints $session(sdc)
    report_annotation $result
    sta::worst_slack_cmd max
    foreach instance $session(instances) {
      foreach pin [get_pins $instance/*] {
        if { [sta::is_clock $pin] } {
          puts $result [join [list pin [get_full_name $pin] clock INF INF paths] "\t"]
          continue
        }
        puts $result [join [list pin [get_full_name $pin] signal {*}[pin_slacks $pin] paths] "\t"]
      }
    }
  }

  # Every netlist linked, on the merged parasitics
  if { $session(kind) eq "flat" } {
    foreach {level paths} $session(spef) {
      foreach path $paths {
        if { $path eq "" } {
          read_spef $session(merged)/$level.spef
        } else {
          read_spef -path $path $session(merged)/$level.spef
        }
      }
    }
    read_constraints $session(sdc)
    report_annotation $result

    # Take a port as a clock port when a clock reaches its loads
    sta::worst_slack_cmd max
    foreach instance $session(instances) {
      foreach pin [get_pins $instance/*] {
        set clock 0
        foreach other [connected $pin] {
          if { [$other is_leaf] && [sta::is_clock $other] } {
            set clock 1
          }
        }
        if { $clock } {
          puts $result [join [list pin [get_full_name $pin] clock INF INF paths] "\t"]
          continue
        }
        puts $result [join [list pin [get_full_name $pin] signal {*}[pin_slacks $pin] paths] "\t"]
      }
    }

    # Top ports, and the clock arrival at each reference pin for the top's view
    report_ports $result
    foreach name $session(references) {
      set pin [get_pins $name]
      puts $result [join [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
                              [get_property $pin arrival_max_fall] [get_property $pin arrival_min_fall]] "\t"]
    }
  }

  # The top's own view in a wrapper, on constraints with the reference pins resolved
  if { $session(kind) eq "top" } {
    set arrivals {}
    set channel [open $session(arrivals)]
    foreach line [split [read $channel] "\n"] {
      set fields [split $line "\t"]
      if { [lindex $fields 0] eq "reference" } {
        dict set arrivals [lindex $fields 1] [lrange $fields 2 5]
      }
    }
    close $channel

    # Count each reference pin's clock arrival into the budget itself, since the view has no
    # register pin to count from. Constraints on other pins inside the top are in the view already.
    set channel [open $session(sdc)]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set converted [open $session(result).sdc w]
    set dropped 0
    foreach line [split $text "\n"] {
      if { [regexp {^\s*current_design\M} $line] } {
        continue
      }
      if { [regexp {^(\s*set_(input|output)_delay\s+)(\S+)(.*?)-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\](.*)$} $line \
              -> head direction value middle reference tail] } {
        if { ![dict exists $arrivals $reference] } {
          error "no clock arrival at reference pin $reference"
        }
        set options "$middle $tail"
        if { [regexp {\-clock_fall\M} $options] } {
          error "a reference pin on the falling clock edge is not converted: $line"
        }
        set given [expr { [regexp {\-(min|max)\M} $options -> side] ? $side : "" }]
        set options [regsub -all {\-(min|max)\M} $options ""]
        foreach side {max min} {
          if { $given ne "" && $given ne $side } {
            continue
          }
          set arrival [lindex [dict get $arrivals $reference] [expr { $side eq "min" }]]
          if { ![string is double -strict $arrival] } {
            error "reference pin $reference has no clock arrival"
          }
          set shift [expr { ($direction eq "input" ? 1 : -1) * $arrival / 1000.0 }]
          puts $converted "$head[format %.6f [expr { $value + $shift }]] -$side $options"
        }
        continue
      }
      if { [string match {*get_pins*} $line] } {
        incr dropped
        continue
      }
      puts $converted $line
    }
    close $converted
    puts "view_compare: $dropped constraints on pins inside the top left out of [file tail $session(result).sdc]"
    read_constraints $session(result).sdc
    sta::worst_slack_cmd max
    report_ports $result
  }

  puts $result "end"
  close $result
  file rename -force $session(result).part $session(result)
  exit 0
}

set build [file normalize [expr { [info exists ::env(IFD_BUILD)] ? $::env(IFD_BUILD) : "$root/build" }]]
set views [file normalize [expr { [info exists ::env(VIEW_COMPARE_VIEWS)] ? $::env(VIEW_COMPARE_VIEWS) : $build }]]
set work [file normalize [expr { [info exists ::env(VIEW_COMPARE_WORK)] ? $::env(VIEW_COMPARE_WORK) : "$root/build/checks/view_compare" }]]
set jobs [expr { [info exists ::env(VIEW_COMPARE_JOBS)] ? $::env(VIEW_COMPARE_JOBS) : 4 }]
set limit [expr { [info exists ::env(VIEW_COMPARE_TIMEOUT)] ? $::env(VIEW_COMPARE_TIMEOUT) : 1800 }]
set revisions {
  base   {ifd_top ifd_top        ifd_lane ifd_lane          ifd_decision ifd_decision}
  respin {ifd_top ifd_top_respin ifd_lane ifd_lane_rounding ifd_decision ifd_decision_sticky}
}
if { [info exists ::env(VIEW_COMPARE_REVISIONS)] } {
  set revisions [dict filter $revisions script {name levels} { expr { $name in $::env(VIEW_COMPARE_REVISIONS) } }]
}
set instances {ifd_lane {u_lane0 u_lane1 u_lane2 u_lane3} ifd_decision {u_decision}}
set modes [expr { [info exists ::env(VIEW_COMPARE_MODES)] ? $::env(VIEW_COMPARE_MODES) : {func shift} }]
if { [info exists ::env(VIEW_COMPARE_CORNERS)] } {
  set kit_corners [dict filter $kit_corners script {corner role} { expr { $corner in $::env(VIEW_COMPARE_CORNERS) } }]
}

proc fail { text } {
  puts "view_compare: $text"
  puts "VIEW_COMPARE FAIL"
  exit 1
}

puts "view_compare: build $build, views from $views, work folder $work"
file mkdir $work $work/lib $work/sessions

# Find each level's netlist, SPEF and sign-off run
set chosen {}
foreach {revision levels} $revisions {
  foreach {cell level} $levels {
    if { [dict exists $chosen $level] } {
      continue
    }
    if { [catch { exec env IFD_BUILD=$build python3 $root/scripts/level_views.py $level --stage final --spef } fields] } {
      fail "$level: $fields"
    }
    lassign $fields stage database netlist slow fast signoff typical
    if { $signoff eq "flow" || $signoff eq "" } {
      fail "$level: no sign-off run on [file tail $database], so there are no effective constraints to read"
    }
    dict set chosen $level [dict create netlist $netlist signoff $signoff SS $slow TT $typical FF $fast]
    puts "view_compare: $level: netlist and SPEF of the sign-off run in $signoff"
  }
}

# Find each view, under the level's name or the cell's, the shift mode's with its mode in the name
proc view_file { level cell corner mode } {
  global views
  set view [expr { $mode eq "func" ? $corner : "${mode}_$corner" }]
  foreach name [list $cell $level] {
    set file $views/$level/${name}_$view.lib
    if { [file exists $file] } {
      return $file
    }
  }
  fail "no $mode view of $level at the $corner corner under $views/$level"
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

# Write a wrapper around the top's view cell, with the top's ports
proc write_wrapper { netlist file } {
  set channel [open $netlist]
  set ports {}
  set declarations {}
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*module\s+ifd_top\M} $line] } {
      set inside 1
    } elseif { $inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name] } {
      lappend ports $name
      lappend declarations " $direction $range$name;"
    } elseif { $inside && [regexp {^\s*endmodule} $line] } {
      break
    }
  }
  close $channel
  if { [llength $ports] == 0 } {
    fail "no ports of ifd_top in $netlist"
  }
  set channel [open $file w]
  puts $channel "module ifd_top_view ([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel " ifd_top u_top ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $channel "endmodule"
  close $channel
}

# Write each session's settings and queue it
set queue {}
proc queue { name after settings } {
  global queue work
  set file $work/sessions/$name.tcl
  set channel [open $file w]
  dict for {key value} $settings {
    puts $channel [list set session($key) $value]
  }
  close $channel
  file delete -force $work/$name.txt $work/$name.status
  lappend queue [list $name $after $file]
}

set merges {}
foreach {revision levels} $revisions {
  set top [dict get $levels ifd_top]
  set top_netlist [dict get $chosen $top netlist]
  write_wrapper $top_netlist $work/wrapper_$revision.v
  set netlists [list $top_netlist]
  set spef_paths {}
  foreach {cell level} $levels {
    if { $cell ne "ifd_top" } {
      lappend netlists [dict get $chosen $level netlist]
      dict set spef_paths $cell [dict get $instances $cell]
    }
  }
  dict set spef_paths ifd_top {{}}
  foreach {corner role} $kit_corners {
    set merged $work/spef_${revision}_$corner
    set merge [list python3 $root/scripts/spef_merge.py $merged [dict get $chosen $top $corner]]
    foreach {cell level} $levels {
      if { $cell ne "ifd_top" } {
        lappend merge $cell=[dict get $chosen $level $corner]
      }
    }
    file delete -force $merged
    lappend merges [list merge_${revision}_$corner {} $merge]
    foreach mode $modes {
      set partition_views {}
      foreach {cell level} $levels {
        if { $cell ne "ifd_top" } {
          lappend partition_views [view_file $level $cell $role $mode]
        }
      }
      set sdc [dict get $chosen $top signoff]/timing/$mode/$corner/effective.sdc
      if { ![file exists $sdc] } {
        fail "$sdc is missing"
      }
      set references {}
      set channel [open $sdc]
      foreach {match name} [regexp -all -inline {\-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} [read $channel]] {
        if { $name ni $references } {
          lappend references $name
        }
      }
      close $channel
      set name ${revision}_${mode}_$corner
      set common [dict create work $work corner $corner sdc $sdc]
      queue flat_$name merge_${revision}_$corner [dict merge $common [dict create kind flat result $work/flat_$name.txt \
        libraries {} netlists $netlists design ifd_top merged $merged spef $spef_paths \
        instances [concat {*}[dict values $instances]] references $references]]
      queue hier_$name {} [dict merge $common [dict create kind hier result $work/hier_$name.txt \
        libraries $partition_views netlists [list $top_netlist] design ifd_top spef [dict get $chosen $top $corner] \
        instances [concat {*}[dict values $instances]]]]
      queue top_$name flat_$name [dict merge $common [dict create kind top result $work/top_$name.txt \
        libraries [list [view_file $top ifd_top $role $mode]] netlists [list $work/wrapper_$revision.v] design ifd_top_view \
        arrivals $work/flat_$name.txt]]
    }
  }
}

# Run the sessions a few at a time, the merges first, each after the one it reads from. A merge is a command, a
# session a settings file for this script.
set queue [concat $merges $queue]
set script [file normalize [info script]]
set running {}
set done {}
set started [clock seconds]
while { [llength $queue] > 0 || [llength $running] > 0 } {
  foreach job $queue {
    if { [llength $running] >= $jobs } {
      break
    }
    lassign $job name after command
    if { $after ne "" && ![dict exists $done $after] } {
      continue
    }
    set queue [lsearch -all -inline -not -exact $queue $job]
    if { $after ne "" && [dict get $done $after] != 0 } {
      puts "view_compare: $name not run, since $after failed"
      dict set done $name skipped
      continue
    }
    if { [string match merge_* $name] } {
      set run [join $command]
    } else {
      set run "env VIEW_COMPARE_SESSION=$command sta -exit -no_init -threads 1 $script"
    }
    file delete -force $work/$name.status
    set pid [exec sh -c "timeout -k 30 $limit $run > $work/$name.log 2>&1; echo \$? > $work/$name.status.part; mv $work/$name.status.part $work/$name.status" &]
    puts "view_compare: started $name (log $work/$name.log)"
    lappend running [list $pid $name [clock seconds]]
  }
  after 2000
  set still {}
  foreach job $running {
    lassign $job pid name begun
    if { [file exists $work/$name.status] } {
      set channel [open $work/$name.status]
      set status [string trim [read $channel]]
      close $channel
      set status [expr { $status eq "124" ? "timed out after $limit s" : $status }]
      dict set done $name $status
      puts "view_compare: $name ended, status $status, [expr { [clock seconds] - $begun }] s"
    } else {
      lappend still $job
    }
  }
  set running $still
}
puts "view_compare: sessions took [expr { [clock seconds] - $started }] s"

# Compare and judge
set failed [catch { exec python3 $root/scripts/view_compare.py $work --revisions [join [dict keys $revisions] ,] \
                      --modes [join $modes ,] --corners [join [dict keys $kit_corners] ,] >@ stdout 2>@ stderr }]
if { $failed } {
  puts "VIEW_COMPARE FAIL"
  exit 1
}
puts "VIEW_COMPARE PASS"
exit 0
