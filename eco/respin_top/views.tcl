# Respin top timing views, one corner a session

set level     ifd_top
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set flow_dir  [file normalize [file join [file dirname [info script]] .. .. flow]]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# Copy the SDC without set_driving_cell, as the base views do
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $build_dir/views.sdc w]
foreach line [split $text "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $filtered $line
  }
}
close $filtered

# Read the kit, the SRAM and the respun partitions at this corner
source $kit_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]] 0]
  }
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib
foreach view $::env(PARTITION_LIBS) {
  puts "views: partition view $view"
  read_liberty $view
}

# Read the base top's database and wires with the respin constraints
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $build_dir/views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# Write the registers' clock latency
source $flow_dir/clock_tools.tcl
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

# Write the timing view
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
