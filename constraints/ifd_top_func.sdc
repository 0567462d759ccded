# Top constraints, functional mode

set_cmd_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Mode
# Hold scan_en low, because the shift paths are timed in the scan shift mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

# Tied partition outputs
# Hold the partition outputs that are tied low at their value. A partition's timing view gives a
# tied output no arc, so the register or partition pin behind it would see no arrival. The lanes
# never use result bit 31, and the decision keeps status bits 29 to 31 as spares.
set_case_analysis 0 [get_pins {u_lane0/res_data[31] u_lane1/res_data[31] u_lane2/res_data[31] u_lane3/res_data[31]}]
set_case_analysis 0 [get_pins {u_decision/stat_word[29] u_decision/stat_word[30] u_decision/stat_word[31]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the sequence store by 10 percent each way, because the kit gives its SRAM a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Electrical limits
# Cap slews well inside the kit's 320 ps tables, and fanout for the scan enable and reset trees.
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Ring and core crossings
# Bound every ring-to-core and core-to-ring path to 1 ns, one functional core period, and drop
# their hold checks. The request, acknowledge and core-reset levels pass two-flop synchronizers,
# and the held configuration and status words are sampled only after a synchronized handshake,
# so the phase of the two clocks never matters, only the skew between the bits of one word.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
# Drop the hold checks of the ring-to-core crossings, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold checks of the core-to-ring crossings, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Bound the core reset's assertion to 1 ns, one functional core period. It clears the reset
# synchronizer at once, and its release is timed by the synchronizer's own flops.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# Drop the core reset's hold check, because its assertion is asynchronous.
set_false_path -hold -from [get_ports rst_n]
# Bound the ring reset's assertion to 1 ns, as the core reset's.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 1000
# Drop the ring reset's hold check, because its assertion is asynchronous.
set_false_path -hold -from [get_ports ring_rst_n]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Pilot input, west edge
set pilot_inputs [get_ports {pilot_valid pilot_first pilot_last pilot_data[*] pilot_symbol[*]}]
set_input_delay {*}$core_clock -max 450 $pilot_inputs
set_input_delay {*}$core_clock -min 0 $pilot_inputs
set_output_delay {*}$core_clock -max 450 [get_ports pilot_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pilot_ready]

# Report output, east edge
set report_outputs [get_ports {report_valid report_first report_last report_data[*]}]
set_output_delay {*}$core_clock -max 500 $report_outputs
set_output_delay {*}$core_clock -min 0 $report_outputs
set_input_delay {*}$core_clock -max 500 [get_ports report_ready]
set_input_delay {*}$core_clock -min 0 [get_ports report_ready]

# Ring node, east edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan, north edge
# The core chains keep half a core period here, and the ring chain its shift budget, since ring_clk
# is slow in both modes.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Drop the setup checks of the core chains' ports in this mode. scan_en is held at 0 here, so every
# scan flop captures D and no captured value depends on a scan input, and nothing samples the scan
# outputs. The stitch connects a scan input only to SI pins and partition scan inputs, and a scan
# output only to the last flop of its chain, so only shift paths lose a check; the shift mode times
# them at 100 MHz. Their hold checks stay.
set_false_path -setup -from $core_scan_inputs
set_false_path -setup -to $core_scan_outputs
# Drop the setup checks of the chain hops through the partitions' scan outputs in this mode, for the
# same reason: the stitch connects a partition's scan output only to the next partition's scan input
# or to the SI pin of a top register, and inside a partition a scan input reaches only SI pins, so
# with scan_en held at 0 no captured value depends on these hops. The shift mode times them at
# 100 MHz, and their hold checks stay.
set_false_path -setup -through [get_pins {u_lane0/scan_out[*] u_lane1/scan_out[*] u_lane2/scan_out[*] u_lane3/scan_out[*] u_decision/scan_out[*]}]
