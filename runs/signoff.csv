name,figure,value
rx_channel,bench_frame_cycles,62761
rx_channel,bench_frame_tail_cycles,92
rx_channel,bench_lanes,2
rx_channel,cell_area_um2,369916
rx_channel,core_area_um2,1.52777e+06
rx_channel,die_area_um2,1.52777e+06
rx_channel,excepted_endpoints,0
rx_channel,exceptions,4
rx_channel,hold_slack_ns,0.090182
rx_channel,period_ns,8
rx_channel,power_mw,16.0994
rx_channel,setup_slack_ns,0.627513
rx_channel,synth_cells,19926
rx_channel,timed_endpoints,12312
rx_channel,wire_length_um,1.30885e+06
slowtime,bench_frame_cycles,62761
slowtime,bench_frame_tail_cycles,92
slowtime,bench_lanes,2
slowtime,cell_area_um2,404579
slowtime,core_area_um2,6.93817e+06
slowtime,die_area_um2,6.93817e+06
slowtime,excepted_endpoints,808
slowtime,exceptions,10
slowtime,frame_cycles_lanes,125522
slowtime,hold_slack_ns,0.080249
slowtime,max_delays_ns,8
slowtime,period_ns,8
slowtime,power_mw,79.3422
slowtime,setup_slack_ns,0.69075
slowtime,synth_cells,11967
slowtime,timed_endpoints,22526
slowtime,wire_length_um,1.66637e+06
