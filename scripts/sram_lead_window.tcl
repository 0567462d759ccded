# SRAM lead window

set level $::env(LEVEL)
set corner $::env(CORNER)
puts "WINDOW $level $corner: reading $::env(DATABASE)"

# Read the sign-off views, layout and parasitics
suppress_message STA 1212
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(DATABASE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Apply the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, as sign-off does.
# The port budgets ask for arrivals inside the SDC, and the reduced net models kept from then on miss the later loads.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
puts [format "WINDOW %s %s: worst setup %.1f hold %.1f" $level $corner \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]

# Latest rising arrival at a pin, in ps
proc arrival { pin } {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set time [[$paths next] arrival]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
    $paths finish
  }
  return [expr { $latest eq "" ? "" : $latest * 1e12 }]
}

proc average { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}

proc is_register { cell } {
  return [regexp {^(S?DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]
}

# Collect the core clock's register arrivals
set core_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set core_pins [get_full_name $pin] 1
}
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![is_register $cell] || ![dict exists $core_pins [get_full_name $pin]] } {
    continue
  }
  set time [arrival $pin]
  if { $time ne "" } {
    dict set arrivals [get_full_name $cell] $time
  }
}
if { [dict size $arrivals] == 0 } {
  puts "WINDOW error: no register clock pin has an arrival"
  exit 1
}
set times [dict values $arrivals]
puts [format "WINDOW %s %s: %d registers, clock arrival min %.1f mean %.1f max %.1f" $level $corner [llength $times] \
  [tcl::mathfunc::min {*}$times] [average $times] [tcl::mathfunc::max {*}$times]]

# Find the registers within three cells of an SRAM, as the clock tree target does
proc neighbours { sram } {
  set found {}
  set seen [dict create [get_full_name $sram] 1]
  foreach {way from to} {forward output input backward input output} {
    set frontier {}
    foreach pin [get_pins -of_objects $sram] {
      if { [get_property $pin direction] eq $from && [get_property $pin lib_pin_name] ne "clk" } {
        lappend frontier $pin
      }
    }
    for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
      set next {}
      foreach pin $frontier {
        set net [get_nets -quiet -of_objects $pin]
        if { $net eq "" } {
          continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
          if { [get_property $other direction] ne $to } {
            continue
          }
          set cell [get_cells -of_objects $other]
          set name [get_full_name $cell]
          if { [dict exists $seen $name] } {
            continue
          }
          dict set seen $name 1
          if { [is_register $cell] } {
            lappend found $name
          } elseif { ![regexp {^(fakeram|ifd_)} [get_property $cell ref_name]] } {
            foreach next_pin [get_pins -of_objects $cell] {
              if { [get_property $next_pin direction] eq $from } {
                lappend next $next_pin
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# Worst constrained path of one class, as slack in ps and its two ends
proc worst { side args } {
  set found ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr { [$end slack] * 1e12 }]
    if { $found eq "" || $slack < [lindex $found 0] } {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# Measure each SRAM
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if { [llength $srams] == 0 } {
  puts "WINDOW error: $level has no SRAM"
  exit 1
}
set failures 0
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin ""
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $sram] {
    if { [get_property $pin lib_pin_name] eq "clk" } {
      set clock_pin $pin
    } elseif { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } elseif { [get_property $pin direction] eq "output" } {
      lappend outputs $pin
    }
  }

  # Compare its clock with the mean of its registers
  set own [expr { $clock_pin eq "" ? "" : [arrival $clock_pin] }]
  set near {}
  foreach register [neighbours $sram] {
    if { [dict exists $arrivals $register] } {
      lappend near [dict get $arrivals $register]
    }
  }
  if { $own eq "" || [llength $near] == 0 } {
    puts "WINDOW error: $name has clock arrival '$own' and [llength $near] registers with an arrival"
    incr failures
    continue
  }
  set lead [expr { [average $near] - $own }]

  # Find the worst path of each class
  set figures [dict create]
  foreach {class side way pins} [list setup_in max -to $inputs hold_in min -to $inputs \
                                      setup_out max -through $outputs hold_out min -through $outputs] {
    set found [worst $side $way $pins]
    if { $found eq "" } {
      puts "WINDOW error: $name has no constrained $class path"
      incr failures
      dict set figures $class none
      continue
    }
    lassign $found slack start end
    dict set figures $class [format %.1f $slack]
    puts [format "PATH %s %s %.1f from %s to %s" $name $class $slack $start $end]
  }

  # List the inputs that no constrained path reaches
  set untimed {}
  foreach pin $inputs {
    if { [worst max -to $pin] eq "" && [worst min -to $pin] eq "" } {
      lappend untimed [get_property $pin lib_pin_name]
    }
  }
  if { [llength $untimed] > 0 } {
    puts "UNTIMED $name [llength $untimed] of [llength $inputs] inputs: $untimed"
  }
  puts [format "SRAM %s lead %.1f registers %d setup_in %s hold_in %s setup_out %s hold_out %s" $name $lead \
    [llength $near] {*}[dict values $figures]]
}

if { $failures > 0 } {
  puts "WINDOW error: $failures SRAM figures missing in $level $corner"
  exit 1
}
puts "WINDOW $level $corner: done"
exit 0
