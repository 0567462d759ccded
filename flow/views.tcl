# Partition views for the top, one corner a session

set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corner    $::env(VIEW_CORNER)
set mode      [expr { [info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func" }]
set view_name [expr { $mode eq "func" ? $corner : "${mode}_$corner" }]
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] $level settings.tcl]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# Copy the SDC without set_driving_cell, so the clock port's driver stays out of every arc
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $build_dir/views_$view_name.sdc w]
foreach line [split $text "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $filtered $line
  }
}
close $filtered

# Read this corner alone, since a session with several gives every view the slow delays
source $kit_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]] 0]
  }
}

# Read the clock gates without the condition on their enabled clock arc. OpenSTA passes no rising
# edge through an ICG whose test enable is held at 1, which left every gated register out of the
# shift mode's views.
file mkdir $build_dir/views_lib_$view_name
foreach vt {RVT LVT SLVT} {
  set file [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]] 0]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0 } {
    error "views: the clock gate's arc was not found in [file tail $file]"
  }
  set copy $build_dir/views_lib_$view_name/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}

# Partition views of the same mode. A respin top gives its respun partitions' views in PARTITION_LIBS.
foreach view $macro_libs {
  foreach partition $partition_masters {
    if { [string match ${partition}_* [file tail $view]] } {
      set view [file dirname $view]/${partition}_$view_name.lib
      if { [info exists ::env(PARTITION_LIBS)] } {
        set view [lsearch -inline -glob $::env(PARTITION_LIBS) */${partition}_$view_name.lib]
      }
      puts "views: partition view $view"
    }
  }
  read_liberty $view
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $build_dir/views_$view_name.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# Write the timing view, and the layout view once unless the database's own is kept
write_timing_model -library_name ${level}_$view_name -cell_name $level $build_dir/${level}_$view_name.lib
if { $view_name eq "slow" && ![info exists ::env(VIEW_KEEP_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# Put the constraints' derates back into the check arcs and clock tree paths. write_timing_model sets
# them aside while it builds the model, which left a lane input's hold check 16.4 ps kinder than
# flat timing. VIEW_UNDERATED=1 keeps the view as written, for the view comparison's negative test.
if { ![info exists ::env(VIEW_UNDERATED)] || $::env(VIEW_UNDERATED) != 1 } {
  source [file join [file dirname [info script]] view_derates.tcl]
  derate_view $build_dir/${level}_$view_name.lib $build_dir/views_$view_name.sdc
}
if { $mode ne "func" } {
  exit
}

# Write the mean and spread of the registers' clock latency, which the top's tree allows for. It comes
# after the view, since write_timing_model wrote clock-to-output arcs 5 ps late at FF once the
# registers' clock paths had been walked in the same session.
source [file join [file dirname [info script]] clock_tools.tcl]
sta::worst_slack_cmd max
set times [dict values [register_arrivals]]
if { [llength $times] == 0 } {
  error "views: no register clock pin has an arrival"
}
set latency [open $build_dir/${level}_${corner}_latency.txt w]
puts $latency [format "register_clock_mean_ps %.1f" [mean_of $times]]
puts $latency [format "register_clock_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
puts $latency [format "register_clock_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
puts $latency [format "registers %d" [llength $times]]
close $latency
