# Top floorplan targets

set partition_dir [file dirname $build_dir]
set macro_lefs [list $kit_dir/lef/fakeram_256x64.lef \
  $partition_dir/ifd_lane/ifd_lane.lef $partition_dir/ifd_decision/ifd_decision.lef]
set macro_libs [list $kit_dir/lib/NLDM/fakeram_256x64.lib \
  $partition_dir/ifd_lane/ifd_lane_slow.lib $partition_dir/ifd_decision/ifd_decision_slow.lib]
set sram_masters      [list fakeram_256x64]
set partition_masters [list ifd_lane ifd_decision]

set plan_width       430.0
set plan_height      215.0
set max_layer        M7
set supply_pin_layer M7

# Plain channel between a lane and the decision
set partition_channel 12.0

# West strip for the pilot input registers, east strip for the report and ring ports
set edge_strip       20.0

# Gold generators beside the sequence store, under the decision
set gold_room        10.0

set memory_channel   8.0
set macro_halo       2.0
set core_margin      1.08
set density_margin   0.15
set core_chains      8
set ring_chain       8

# Clock tree across the whole die: repeat long branches, and drive the port's net from a strong buffer
set cts_options      {-distance_between_buffers 80 -repair_clock_nets}
set port_buffer      BUFx16f_ASAP7_75t_R
set feed_spacing_um  100.0

# Hold margin of the timing ECO: the reroute after the last build's second round moved the top's hold
# by up to 26 ps (-6.3 ps at sign-off after a 20 ps margin), against about 15 ps in the partitions
set eco_hold_margin  30
