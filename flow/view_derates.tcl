# Derated and slew-dependent arcs of a timing view

# Slews at which the checks are tabulated, in ps: at the clock pin and at the data pin
set view_clock_slews {0 10 20 40 80}
set view_data_slews  {0 25 50 100 200}

# Clocks by the name of their source port
proc port_clocks { } {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clocks [get_full_name $source] $clock
    }
  }
  return $clocks
}

# Inputs whose setup is bounded by a set_max_delay -ignore_clock_latency in the constraints
proc latency_free_ports { sdc } {
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set ports {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*set_max_delay\M} $line] && [regexp {\-ignore_clock_latency\M} $line]
         && [regexp {\-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names] } {
      lappend ports {*}$names
    }
  }
  return $ports
}

# Worst check margin from an input to the registers of one clock, in ps, as write_timing_model
# defines it: data delay less clock latency plus the check for setup, the reverse for hold.
# A setup bound that ignores clock latency gets no latency in the arc either, because the top
# applies the same bound to the view's pin, where the clock has none. write_timing_model took
# the latency off there, which left rst_n 394 ps kinder than flat timing at FF.
proc input_margin { port clock rise_fall check { latency_free 0 } } {
  set path_delay [dict get {setup max hold min} $check]
  set worst ""
  foreach path_end [find_timing_paths -${rise_fall}_from $port -to $clock -path_delay $path_delay \
                      -group_path_count 5 -endpoint_path_count 1] {
    if { [$path_end is_unconstrained] || [$path_end is_output_delay] } {
      continue
    }
    set data [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
    if { $latency_free && [$path_end is_path_delay] } {
      set latency 0.0
    }
    if { $check eq "setup" } {
      set margin [expr { ($data - $latency + [$path_end margin]) * 1e12 }]
    } else {
      set margin [expr { ($latency - $data + [$path_end margin]) * 1e12 }]
    }
    if { $worst eq "" || $margin > $worst } {
      set worst $margin
    }
  }
  return $worst
}

# Earliest and latest arrival of each clock edge at the register and macro clock pins, in ps
proc clock_tree_delays { clock } {
  set delays [dict create]
  set edges [dict create rise [expr { [lindex [$clock waveform] 0] * 1e12 }] fall [expr { [lindex [$clock waveform] 1] * 1e12 }]]
  foreach pin [get_pins -hierarchical *] {
    if { ![get_property $pin is_register_clock] || [lsearch -exact [get_property $pin clocks] $clock] < 0 } {
      continue
    }
    foreach rise_fall {rise fall} {
      foreach min_max {min max} {
        foreach vertex [$pin vertices] {
          set paths [$vertex path_iterator $rise_fall $min_max]
          while { [$paths has_next] } {
            set time [expr { [[$paths next] arrival] * 1e12 - [dict get $edges $rise_fall] }]
            set key "$rise_fall $min_max"
            if { ![dict exists $delays $key] || ($min_max eq "max" && $time > [dict get $delays $key])
                 || ($min_max eq "min" && $time < [dict get $delays $key]) } {
              dict set delays $key $time
            }
          }
          $paths finish
        }
      }
    }
  }
  return $delays
}

# Earliest and latest arrival of each output's edges from the registers, in ps. The constraints'
# derates are set to 1.0 meanwhile and then put back from the SDC, because the top derates a view's
# clock-to-output arcs itself.
proc output_arrivals { ports sdc } {
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set derates [lsearch -all -inline -regexp [split $text "\n"] {^\s*set_timing_derate\M}]
  if { [llength $derates] == 0 } {
    error "views: [file tail $sdc] has no set_timing_derate"
  }
  foreach line $derates {
    uplevel #0 [regsub -all {(-early|-late)\s+[0-9.eE+-]+} $line {\1 1.0}]
  }

  # Skip the paths from input ports, which only a combinational arc would carry
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach port $ports {
    foreach rise_fall {rise fall} {
      foreach min_max {min max} {
        set found ""
        foreach vertex [[sta::get_port_pin [get_ports $port]] vertices] {
          set paths [$vertex path_iterator $rise_fall $min_max]
          while { [$paths has_next] } {
            set path [$paths next]
            if { [[[$path start_path] pin] is_top_level_port] } {
              continue
            }
            set time [expr { [$path arrival] * 1e12 }]
            if { $found eq "" || ($min_max eq "max" && $time > $found) || ($min_max eq "min" && $time < $found) } {
              set found $time
            }
          }
          $paths finish
        }
        if { $found eq "" } {
          error "views: no $min_max path from a register to $port ($rise_fall)"
        }
        dict set arrivals $port "$rise_fall $min_max" $found
      }
    }
  }

  foreach line $derates {
    uplevel #0 $line
  }
  return $arrivals
}

proc format_list { values } {
  return [join [lmap value $values { format %.5f $value }] ", "]
}

# Rewrite a view written by write_timing_model. It sets the constraints' derates aside while it
# builds the model, and it times every arc from ideal slews at the ports, so its checks come out
# kinder than the layout. Each check is timed again with the derates, at a grid of slews at the data
# pin and at the clock pin, and written as a table on both. The clock tree paths and the
# clock-to-output arcs get the clock pin's slew as an axis too. The clock-to-output arcs stay
# underated, since the top derates a view's cell arcs itself.
proc derate_view { file sdc } {
  global view_clock_slews view_data_slews
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  # Find each check, clock tree and clock-to-output table
  set entries {}
  set outputs {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set table_line 0
  set index 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set group_line $index
      set related ""
      set type ""
      set table ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name] } {
      set type $name
      if { [regexp {_(rising|falling)$} $type] && ![regexp {^(setup|hold)_rising$} $type] } {
        error "views: [file tail $file]: $pin has a $type arc, which the rewrite does not handle"
      }
      if { ![regexp {^((setup|hold)_rising|(min|max)_clock_tree_path|rising_edge)$} $type] } {
        error "views: [file tail $file]: $pin has a $type arc, which the rewrite does not handle"
      }
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\)} $line -> table template] } {
      set table_line $index
      set table_template $template
    } elseif { [regexp {^\s*values\("([^"]+)"\)} $line -> values] && $table ne "" } {
      set rise_fall [expr { [string match *rise* $table] ? "rise" : "fall" }]
      if { [regexp {^(setup|hold)_rising$} $type -> check] } {
        lappend entries [list $table_line $index $pin $related $check $rise_fall $values]
      } elseif { [regexp {^(min|max)_clock_tree_path$} $type -> min_max] } {
        lappend entries [list $table_line $index $pin $pin $min_max $rise_fall $values]
      } else {
        lappend outputs [list $table_line $index $pin $related $table $table_template $values $group_line]
      }
      set table ""
    }
    incr index
  }
  if { [llength $entries] == 0 } {
    error "views: [file tail $file]: no check arc found"
  }

  # Measure the outputs' arrivals before any input is clocked from a zero delay
  set output_ports [lsort -unique [lmap entry $outputs { lindex $entry 2 }]]
  if { [llength $output_ports] > 0 } {
    set arrivals [output_arrivals $output_ports $sdc]
  }

  # Clock the inputs from a zero delay, and measure each clock's tree at each slew of its pin
  set clocks [port_clocks]
  set clock_ports {}
  foreach entry [concat $entries $outputs] {
    set related [lindex $entry 3]
    if { ![dict exists $clocks $related] || [llength [dict get $clocks $related]] != 1 } {
      error "views: [file tail $file]: $related, the clock pin of [lindex $entry 2]'s arcs, has no single clock"
    }
    if { [lsearch -exact $clock_ports $related] < 0 } {
      lappend clock_ports $related
    }
  }
  set data_ports {}
  foreach entry $entries {
    lassign $entry - - pin related kind
    if { $kind in {setup hold} && [lsearch -exact $data_ports $pin] < 0 } {
      set_input_delay 0 -clock [dict get $clocks $related] [get_ports $pin]
      lappend data_ports $pin
    }
  }
  foreach port $clock_ports {
    foreach slew $view_clock_slews {
      set_input_transition $slew [get_ports $port]
      set tree($port,$slew) [clock_tree_delays [dict get $clocks $port]]
    }
    set_input_transition 0 [get_ports $port]
  }

  # Time every check at each slew of the data pins, with ideal clock pins
  set latency_free [latency_free_ports $sdc]
  foreach slew $view_data_slews {
    if { [llength $data_ports] > 0 } {
      set_input_transition $slew [get_ports $data_ports]
    }
    foreach entry $entries {
      lassign $entry - values_line pin related kind rise_fall
      if { $kind in {setup hold} } {
        set free [expr { $kind eq "setup" && [lsearch -exact $latency_free $pin] >= 0 }]
        set margin($values_line,$slew) [input_margin [get_ports $pin] [dict get $clocks $related] $rise_fall $kind $free]
        if { $margin($values_line,$slew) eq "" } {
          error "views: [file tail $file]: no $kind path found for $pin ($rise_fall)"
        }
      }
    }
  }

  if { [llength $data_ports] > 0 } {
    set_input_transition 0 [get_ports $data_ports]
  }

  # A slower clock pin moves every register of the clock alike, so its effect adds to the data's
  set changed 0
  set largest 0.0
  set largest_name ""
  foreach entry $entries {
    lassign $entry table_line values_line pin related kind rise_fall value
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $values_line]] 0]
    if { $kind in {min max} } {
      set row [lmap slew $view_clock_slews { dict get $tree($related,$slew) "$rise_fall $kind" }]
      set derated [lindex $row 0]
      set template view_clock_tree
      set body [list "${indent}index_1(\"[format_list $view_clock_slews]\");" "${indent}values(\"[format_list $row]\");"]
    } else {
      set derated $margin($values_line,0)
      set rows {}
      foreach clock_slew $view_clock_slews {
        if { $kind eq "setup" && [lsearch -exact $latency_free $pin] >= 0 } {
          set shift 0.0
        } elseif { $kind eq "setup" } {
          set shift [expr { [dict get $tree($related,0) "rise min"] - [dict get $tree($related,$clock_slew) "rise min"] }]
        } else {
          set shift [expr { [dict get $tree($related,$clock_slew) "rise max"] - [dict get $tree($related,0) "rise max"] }]
        }
        lappend rows "\"[format_list [lmap slew $view_data_slews { expr { $margin($values_line,$slew) + $shift } }]]\""
      }
      set template view_check
      set body [list "${indent}index_1(\"[format_list $view_clock_slews]\");" \
                  "${indent}index_2(\"[format_list $view_data_slews]\");" "${indent}values([join $rows {, }]);"]
    }

    # Derates only make a check harsher and stretch the clock tree's spread
    set change [expr { $derated - $value }]
    if { ($kind in {setup hold max} && $change < -0.05) || ($kind eq "min" && $change > 0.05) } {
      error "views: [file tail $file]: the derated $kind value of $pin ($rise_fall) is [format %.2f $derated] ps against [format %.2f $value] ps written"
    }
    if { abs($change) > abs($largest) } {
      set largest $change
      set largest_name "$kind $pin $rise_fall"
    }
    lset lines $table_line [regsub {\(\w+\)} [lindex $lines $table_line] "($template)"]
    lset lines $values_line [join $body "\n"]
    incr changed
  }

  # Give each clock-to-output table the clock pin's slew as its first axis, the delay moving as the
  # clock tree's underated latest arrival does, and the earliest arrival's table as the earliest does
  set output_templates {}
  set early_values [dict create]
  set widest 0.0
  set widest_name ""
  foreach entry $outputs {
    lassign $entry table_line values_line pin related table template values
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $values_line]] 0]
    set rise_fall [expr { [string match *rise* $table] ? "rise" : "fall" }]
    set spread [expr { [dict get $arrivals $pin "$rise_fall max"] - [dict get $arrivals $pin "$rise_fall min"] }]
    if { $spread < -0.05 } {
      error "views: [file tail $file]: the earliest arrival at $pin ($rise_fall) is [format %.2f [expr { -$spread }]] ps after the latest"
    }
    if { [string match cell_* $table] && $spread > $widest } {
      set widest $spread
      set widest_name "$pin $rise_fall"
    }
    set index_line [expr { $values_line - 1 }]
    if { ![regexp {^\s*index_1\("([^"]+)"\)} [lindex $lines $index_line] -> loads] } {
      error "views: [file tail $file]: the $table table of $pin has no load index"
    }
    set rows {}
    foreach clock_slew $view_clock_slews {
      set shift 0.0
      if { [string match cell_* $table] } {
        set shift [expr { ([dict get $tree($related,$clock_slew) "rise max"] - [dict get $tree($related,0) "rise max"]) / 1.05 }]
      }
      lappend rows "\"[format_list [lmap delay [split $values ,] { expr { [string trim $delay] + $shift } }]]\""
    }
    lset lines $table_line [regsub {\(\w+\)} [lindex $lines $table_line] "(view_$template)"]
    lset lines $index_line "${indent}index_1(\"[format_list $view_clock_slews]\");\n${indent}index_2(\"$loads\");"
    lset lines $values_line "${indent}values([join $rows {, }]);"
    if { [string match cell_* $table] } {
      set rows {}
      foreach clock_slew $view_clock_slews {
        set shift [expr { ([dict get $tree($related,$clock_slew) "rise min"] - [dict get $tree($related,0) "rise min"]) / 0.95 }]
        lappend rows "\"[format_list [lmap delay [split $values ,] { expr { [string trim $delay] - $spread + $shift } }]]\""
      }
      dict set early_values $values_line "${indent}values([join $rows {, }]);"
    }
    dict set output_templates $template $loads
  }

  # Follow each clock-to-output arc with a copy that carries the earliest arrivals. The reader keeps
  # two arcs between the same pins only when their sdf_cond differs, and then a late path takes the
  # larger delay and an early path the smaller. With the latest arrival alone, a hold check through
  # the output read the longer clock tree and data path, since the kit's pin capacitances differ
  # between the slow and the fast side.
  foreach group_line [lsort -integer -unique [lmap entry $outputs { lindex $entry 7 }]] {
    set depth 0
    set end -1
    for { set line $group_line } { $line < [llength $lines] } { incr line } {
      set text [lindex $lines $line]
      incr depth [expr { [regexp -all {\{} $text] - [regexp -all {\}} $text] }]
      if { $depth == 0 } {
        set end $line
        break
      }
    }
    if { $end < 0 } {
      error "views: [file tail $file]: the timing group at line [expr { $group_line + 1 }] does not close"
    }
    set copy {}
    for { set line $group_line } { $line <= $end } { incr line } {
      set text [lindex $lines $line]
      if { [dict exists $early_values $line] } {
        set text [dict get $early_values $line]
      }
      lappend copy $text
      if { [regexp {^(\s*)timing_type\s*:} $text -> indent] } {
        lappend copy "${indent}sdf_cond : \"early\";"
      }
    }
    lset lines $end "[lindex $lines $end]\n[join $copy \n]"
  }

  # Declare the templates ahead of the first one written
  set first [lsearch -regexp $lines {^\s*lu_table_template\(}]
  if { $first < 0 } {
    set first [lsearch -regexp $lines {^\s*cell\s*\(}]
  }
  set declarations [list "  lu_table_template(view_check) {" "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" "    index_1(\"[format_list $view_clock_slews]\");" \
    "    index_2(\"[format_list $view_data_slews]\");" "  }" \
    "  lu_table_template(view_clock_tree) {" "    variable_1 : input_net_transition;" \
    "    index_1(\"[format_list $view_clock_slews]\");" "  }"]
  dict for {template loads} $output_templates {
    lappend declarations "  lu_table_template(view_$template) {" "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" "    index_1(\"[format_list $view_clock_slews]\");" \
      "    index_2(\"$loads\");" "  }"
  }
  set lines [linsert $lines $first {*}$declarations]

  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts [format "views: %d check and clock tree values derated, largest change %+.2f ps (%s)" $changed $largest $largest_name]
  puts [format "views: checks tabulated at %s ps on the clock pin and %s ps on the data pin, %d clock-to-output tables at %s ps on the clock pin" \
    [join $view_clock_slews /] [join $view_data_slews /] [llength $outputs] [join $view_clock_slews /]]
  if { [llength $outputs] > 0 } {
    puts [format "views: %d clock-to-output arcs with the earliest arrivals, widest spread %.2f ps (%s)" \
      [llength [lsort -unique [lmap entry $outputs { lindex $entry 7 }]]] $widest $widest_name]
  }
}
