# Session setup for the stages after placement, at the slow and fast corners

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source $flow_dir/$level/settings.tcl

# Take each partition's timing view of the corner, and the SRAMs' one view at both
proc macro_views { corner } {
  global macro_libs partition_masters build_dir
  set views {}
  foreach view $macro_libs {
    set partition_view 0
    foreach partition $partition_masters {
      if { [string match ${partition}_* [file tail $view]] } {
        set partition_view 1
      }
    }
    if { !$partition_view } {
      lappend views $view
    }
  }
  foreach partition $partition_masters {
    lappend views [file dirname $build_dir]/$partition/${partition}_$corner.lib
  }
  return $views
}

# Take the first release of a view where the kit ships two
# Read both corners of every Vt; the macros' views serve both. With RESPIN_VIEWS, the top's timing ECO
# also reads the respun partitions' views as corners of their own, so that one repair closes both
# revisions of the top, whose cells the respin never changes.
set kit_corners {slow SS fast FF}
set read_order $kit_corners
if { [info exists ::env(RESPIN_VIEWS)] && $::env(RESPIN_VIEWS) ne "" } {
  # Read the respin first, since the first view read of a cell decides which arcs every corner times,
  # and only the respun decision's view has the sticky status bit's arc
  set read_order [concat {slow_respin SS fast_respin FF} $kit_corners]
  lappend kit_corners slow_respin SS fast_respin FF
}
# Read the clock gates without the condition on their enabled clock arc. OpenSTA passes no rising
# edge through an ICG whose enable is tied on, which would leave the free branch's registers and
# every register below a tied gate without a clock.
proc clock_gate_copy { file folder } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0 } {
    error "setup: the clock gate's arc was not found in [file tail $file]"
  }
  file mkdir $folder
  set copy $folder/[file tail $file]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

define_corners {*}[dict keys $kit_corners]
source $kit_dir/liberty_suppressions.tcl
foreach {corner kit_corner} $read_order {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set file [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]] 0]
      if { $group eq "SEQ" } {
        set file [clock_gate_copy $file $build_dir/lib_clock_gates]
      }
      read_liberty -corner $corner $file
    }
  }
  set views [macro_views [lindex [split $corner _] 0]]
  if { [string match *_respin $corner] } {
    set views [lmap view $views {
      set respin [lsearch -inline -glob $::env(RESPIN_VIEWS) */[file tail $view]]
      expr { $respin eq "" ? $view : $respin }
    }]
  }
  foreach view $views {
    puts "setup: $corner corner reads [file tail [file dirname $view]]/[file tail $view]"
    read_liberty -corner $corner $view
  }
}

read_db $build_dir/$input_db

# Keep repair off the cells that synthesis bars too. The delay cells among them take three times as
# long at the slow corner as at the fast one, so a hold fix with them costs setup.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
if { ![info exists sdc_file] } {
  set sdc_file $::env(SDC_FILE)
}
read_sdc $sdc_file
source $kit_dir/setRC.tcl

# Route the clock on M5 and above, which the tree's wire estimate assumes, so that a tap chosen on the
# estimate keeps its delay once routed
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer
