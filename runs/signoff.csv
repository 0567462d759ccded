name,figure,value
ifd_decision,bench_turnaround_cycles,7
ifd_decision,cell_area_um2,3633.7
ifd_decision,core_area_um2,16810.2
ifd_decision,die_area_um2,17374.9
ifd_decision,excepted_endpoints,0
ifd_decision,exceptions,4
ifd_decision,hold_slack_ns,0.01195
ifd_decision,period_ns,1
ifd_decision,power_mw,34.5828
ifd_decision,setup_slack_ns,0.009567
ifd_decision,synth_cells,24572
ifd_decision,timed_endpoints,12778
ifd_decision,wire_length_um,220907
ifd_decision_sticky,bench_turnaround_cycles,7
ifd_decision_sticky,cell_area_um2,3633.7
ifd_decision_sticky,core_area_um2,16810.2
ifd_decision_sticky,die_area_um2,17374.9
ifd_decision_sticky,excepted_endpoints,0
ifd_decision_sticky,exceptions,4
ifd_decision_sticky,hold_slack_ns,0.01195
ifd_decision_sticky,period_ns,1
ifd_decision_sticky,power_mw,34.583
ifd_decision_sticky,setup_slack_ns,0.014205
ifd_decision_sticky,synth_cells,24510
ifd_decision_sticky,timed_endpoints,12782
ifd_decision_sticky,wire_length_um,220912
ifd_lane,cell_area_um2,6947.71
ifd_lane,core_area_um2,17249
ifd_lane,die_area_um2,17832.8
ifd_lane,excepted_endpoints,0
ifd_lane,exceptions,4
ifd_lane,hold_slack_ns,0.0051
ifd_lane,period_ns,1
ifd_lane,power_mw,46.9836
ifd_lane,setup_slack_ns,0.022369
ifd_lane,synth_cells,45405
ifd_lane,timed_endpoints,23516
ifd_lane,wire_length_um,196543
ifd_lane_rounding,cell_area_um2,6947.71
ifd_lane_rounding,core_area_um2,17249
ifd_lane_rounding,die_area_um2,17832.8
ifd_lane_rounding,excepted_endpoints,0
ifd_lane_rounding,exceptions,4
ifd_lane_rounding,hold_slack_ns,0.005099
ifd_lane_rounding,period_ns,1
ifd_lane_rounding,power_mw,46.9797
ifd_lane_rounding,setup_slack_ns,0.022368
ifd_lane_rounding,synth_cells,45200
ifd_lane_rounding,timed_endpoints,23516
ifd_lane_rounding,wire_length_um,196545
ifd_top,bench_idle_end_ns,75880
ifd_top,bench_idle_start_ns,73880
ifd_top,bench_round_cycles,17512
ifd_top,cell_area_um2,3065.21
ifd_top,core_area_um2,136294
ifd_top,die_area_um2,137990
ifd_top,excepted_endpoints,1196
ifd_top,exceptions,27
ifd_top,hold_slack_ns,0.00632
ifd_top,max_delays_ns,1
ifd_top,period_ns,1
ifd_top,power_mw,250.843
ifd_top,setup_slack_ns,0.018189
ifd_top,synth_cells,13127
ifd_top,timed_endpoints,16798
ifd_top,wire_length_um,255132
ifd_top_respin,bench_idle_end_ns,75960
ifd_top_respin,bench_idle_start_ns,73960
ifd_top_respin,bench_round_cycles,17512
ifd_top_respin,cell_area_um2,3065.21
ifd_top_respin,core_area_um2,136294
ifd_top_respin,die_area_um2,137990
ifd_top_respin,excepted_endpoints,1196
ifd_top_respin,exceptions,27
ifd_top_respin,hold_slack_ns,0.00632
ifd_top_respin,max_delays_ns,1
ifd_top_respin,period_ns,1
ifd_top_respin,power_mw,250.826
ifd_top_respin,setup_slack_ns,0.018189
ifd_top_respin,synth_cells,13127
ifd_top_respin,timed_endpoints,16800
ifd_top_respin,wire_length_um,255132
