name,figure,value
rx_channel,bench_frame_cycles,62761
rx_channel,bench_lanes,2
rx_channel,cell_area_um2,417595
rx_channel,core_area_um2,1.52777e+06
rx_channel,die_area_um2,1.52777e+06
rx_channel,excepted_endpoints,0
rx_channel,exceptions,4
rx_channel,hold_slack_ns,0.071393
rx_channel,period_ns,8
rx_channel,power_mw,17.1936
rx_channel,setup_slack_ns,0.531588
rx_channel,synth_cells,24497
rx_channel,timed_endpoints,12652
rx_channel,wire_length_um,1.62516e+06
slowtime,bench_frame_cycles,62761
slowtime,bench_lanes,2
slowtime,cell_area_um2,403737
slowtime,core_area_um2,6.93817e+06
slowtime,die_area_um2,6.93817e+06
slowtime,excepted_endpoints,808
slowtime,exceptions,10
slowtime,frame_cycles_lanes,125522
slowtime,hold_slack_ns,0.008708
slowtime,max_delays_ns,8
slowtime,period_ns,8
slowtime,power_mw,83.5742
slowtime,setup_slack_ns,0.306017
slowtime,synth_cells,11903
slowtime,timed_endpoints,22526
slowtime,wire_length_um,1.63186e+06
