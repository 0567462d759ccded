# Lane floorplan targets

set macro_lefs [list $kit_dir/lef/fakeram_256x64.lef]
set macro_libs [list $kit_dir/lib/NLDM/fakeram_256x64.lib]
set sram_masters [list fakeram_256x64]

set plan_width       120.0
set plan_height      80.0
set plan_utilization 0.54
set aspect_ratio     1.5
set max_layer        M6
set pin_layers       {M4 M5}

# Channel for the pins of the outer SRAM in each corner pair
set memory_channel   8.0
set macro_halo       2.0
set core_margin      1.08

set supply_pin_layer  M6
set partition_masters {}
set density_margin    0.15
set core_chains       8
set ring_chain        -1

# Clock tree: a gate for each part of a bank in a region of the grid, with at most
# clock_max_fragment registers, a trunk buffer trunk_reach of the way from the pin to the gates'
# centre and one for each trunk_fanout gates, leaves of at most leaf_cluster_size registers, and the
# free branch's trunk sized from the list to meet the gated branch's mean arrival. Gates and trunk
# are LVT, since their ten stages or so set the latency; the leaves stay RVT.
set clock_grid          {4 3}
set clock_min_fragment  16
set clock_max_fragment  80
set clock_gate_master   ICGx3_ASAP7_75t_L
set root_gate_master    ICGx5_ASAP7_75t_L
set clock_port_master   BUFx12f_ASAP7_75t_L
set clock_trunk_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_reach         0.7
set trunk_fanout        10
set leaf_cluster_size   40
set leaf_cluster_diameter 50
set free_trunk_masters  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
