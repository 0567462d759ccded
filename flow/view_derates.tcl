# Derated arcs of a timing view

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

# Worst check margin from an input to the registers of one clock, in ps, as write_timing_model
# defines it: data delay less clock latency plus the check for setup, the reverse for hold
proc input_margin { port clock rise_fall check } {
  set path_delay [dict get {setup max hold min} $check]
  set worst ""
  foreach path_end [find_timing_paths -${rise_fall}_from $port -to $clock -path_delay $path_delay \
                      -group_path_count 20 -endpoint_path_count 1] {
    if { [$path_end is_unconstrained] || [$path_end is_output_delay] } {
      continue
    }
    set data [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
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

# Rewrite the check arcs and clock tree paths of a view written by write_timing_model, with the
# constraints' derates that it set aside. Its clock-to-output and input-to-output arcs are kept,
# since the top derates a view's cell arcs itself.
proc derate_view { file } {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  # Find each check and clock tree value
  set entries {}
  set pin ""
  set related ""
  set type ""
  set rise_fall ""
  set index 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
      set type ""
      set rise_fall ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name] } {
      set related $name
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name] } {
      set type $name
    } elseif { [regexp {^\s*(?:cell_|)(rise|fall)(?:_constraint|)\(} $line -> edge] } {
      set rise_fall $edge
    } elseif { [regexp {^\s*values\("(-?[0-9.eE+-]+)"\)} $line -> value] && $rise_fall ne "" } {
      if { [regexp {^(setup|hold)_rising$} $type -> check] } {
        lappend entries [list $index $pin $related $check $rise_fall $value]
      } elseif { [regexp {^(min|max)_clock_tree_path$} $type -> min_max] } {
        lappend entries [list $index $pin $pin $min_max $rise_fall $value]
      } elseif { [regexp {_(rising|falling)$} $type] && ![string match *_edge $type] } {
        error "views: [file tail $file]: $pin has a $type arc, which the derating does not handle"
      }
      set rise_fall ""
    }
    incr index
  }
  if { [llength $entries] == 0 } {
    error "views: [file tail $file]: no check arc found"
  }

  # Time every input from a zero delay on the clock of its arcs
  set clocks [port_clocks]
  set changed 0
  set largest 0.0
  set largest_name ""
  foreach entry $entries {
    lassign $entry index pin related kind rise_fall value
    if { ![dict exists $clocks $related] || [llength [dict get $clocks $related]] != 1 } {
      error "views: [file tail $file]: $related, the clock pin of $pin's arcs, has no single clock"
    }
    set clock [dict get $clocks $related]
    if { $kind in {min max} } {
      if { ![info exists tree($related)] } {
        set tree($related) [clock_tree_delays $clock]
      }
      set derated ""
      if { [dict exists $tree($related) "$rise_fall $kind"] } {
        set derated [dict get $tree($related) "$rise_fall $kind"]
      }
    } else {
      set_input_delay 0 -clock $clock [get_ports $pin]
      set derated [input_margin [get_ports $pin] $clock $rise_fall $kind]
    }
    if { $derated eq "" } {
      error "views: [file tail $file]: no $kind path found for $pin ($rise_fall)"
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
    lset lines $index [regsub {"[^"]+"} [lindex $lines $index] [format {"%.5f"} $derated]]
    incr changed
  }

  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts [format "views: %d check and clock tree values derated, largest change %+.2f ps (%s)" $changed $largest $largest_name]
}
