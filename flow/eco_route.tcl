# Incremental route of a timing ECO round

set eco_output $::env(ECO_OUTPUT)
set input_db ${eco_output}_repaired.odb
source [file join [file dirname [info script]] setup_corners.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets that the round routes again, with their classes
set reroute [dict create]
set classes [dict create]
set list_file [open $build_dir/reports/${eco_output}_reroute.txt]
while { [gets $list_file line] >= 0 } {
  lassign $line class name
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "ECO: incremental route stopped, the listed net $name is not in the database"
    exit 1
  }
  dict set reroute $name $net
  dict set classes $name $class
}
close $list_file
puts "ECO: incremental route of [dict size $reroute] listed nets"

# Read the round's input for the guides of the nets whose pins stay where they were
set input_database [odb::dbDatabase_create]
odb::read_db $input_database $build_dir/$::env(ECO_INPUT).odb
set input_block [[$input_database getChip] getBlock]

# Copy a net's guides from the round's input, and return how many
proc copy_guides { net } {
  global input_block tech
  set input_net [$input_block findNet [$net getName]]
  if { $input_net eq "NULL" } {
    return 0
  }
  foreach guide [$input_net getGuides] {
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
      [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
  }
  return [llength [$input_net getGuides]]
}

# Note each kept wire, to find what the detailed router changes beyond the list
set kept_wires [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $reroute [$net getName]] } {
    dict set kept_wires [$net getName] [[$net getWire] length]
  }
}

# Split the listed nets. A net beside a new or moved cell, with no pin of its own changed, keeps its
# guides and is drawn again in detail only. Every other listed net gets a new global route, for which
# one of its pins is held off the net while the global router notes the pins: the incremental global
# route takes a new route only for a net with a pin in another routing cell, and a net whose cells
# moved within their routing cells would lose its wire without getting a guide. The spare cells are
# dont_touch, so the flag is lifted for the moment.
set held {}
set redrawn {}
dict for {name net} $reroute {
  set iterm [lindex [$net getITerms] 0]
  if { $iterm eq "" } {
    continue
  }
  set inst [$iterm getInst]
  set flags [list $iterm $net [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if { [dict get $classes $name] == 3 && [copy_guides $net] > 0 } {
    lappend redrawn {*}$flags
  } else {
    $iterm disconnect
    lappend held {*}$flags
  }
}
puts "ECO: [expr { [llength $held] / 4 }] listed nets get new global routes, [expr { [llength $redrawn] / 4 }] keep their guides"

# Route the listed nets globally around the kept wires. The layer derating that the database holds
# from the full route scales what the kept wires leave free. A pin taken off and put back marks a net
# whose pins stay, so the router drops its wire and keeps its guides.
if { [catch {
  global_route -start_incremental
  foreach {iterm net inst_flag net_flag} $held {
    $iterm connect $net
  }
  foreach {iterm net inst_flag net_flag} $redrawn {
    $iterm disconnect
    $iterm connect $net
  }
  # Restore the flags in reverse, since a cell with pins on two listed nets noted the lifted flag
  # the second time
  foreach {net_flag inst_flag net iterm} [lreverse [concat $held $redrawn]] {
    [$iterm getInst] setDoNotTouch $inst_flag
    $net setDoNotTouch $net_flag
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt -verbose
} message] } {
  puts "ECO: incremental global route stopped: [lindex [split $message \n] 0]"
  exit 1
}

# Count the nets left without wires, and check that each has a guide
set unwired 0
set congestion_nets 0
set unguided {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr unwired
  if { ![dict exists $reroute [$net getName]] } {
    incr congestion_nets
  }
  if { [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
puts "ECO: global route left $unwired nets to route in detail, $congestion_nets of them beyond the list for congestion"
if { [llength $unguided] > 0 } {
  puts "ECO: incremental global route left [llength $unguided] nets without a guide, first [lindex $unguided 0]"
  exit 1
}

# Route in detail
if { [catch { detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 } message] } {
  puts "ECO: incremental detailed route stopped: [lindex [split $message \n] 0]"
  exit 1
}
set violations [drt::detailed_route_num_drvs]

# Check for nets left open and count the kept wires that the detailed router changed
set open_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend open_nets [$net getName]
  }
}
set changed 0
dict for {name length} $kept_wires {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" || [$wire length] != $length } {
    incr changed
  }
}
puts "ECO: detailed route left $violations violations and [llength $open_nets] open nets, and changed $changed of the [dict size $kept_wires] kept wires"
if { $violations > 0 || [llength $open_nets] > 0 } {
  puts "ECO: incremental route not clean"
  exit 1
}

# Give the kept nets their guides again, so that the next round finds them
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0 } {
    copy_guides $net
  }
}
write_db $build_dir/$eco_output.odb
