name,figure,value
fofb,bench_lanes,2
fofb,bench_loop_cycles,149
fofb,bench_vector_cycles,2560
fofb,cell_area_um2,1.20529e+06
fofb,core_area_um2,4.30396e+06
fofb,die_area_um2,4.52526e+06
fofb,engine_slots,5120
fofb,excepted_endpoints,19256
fofb,exceptions,16
fofb,hold_slack_ns,0.056572
fofb,max_delays_ns,28.333
fofb,period_ns,8.333
fofb,power_mw,23.4028
fofb,setup_slack_ns,1.65621
fofb,synth_cells,110124
fofb,timed_endpoints,74350
fofb,wire_length_um,4.05495e+06
fofb_125,bench_lanes,2
fofb_125,bench_loop_cycles,149
fofb_125,bench_vector_cycles,2560
fofb_125,cell_area_um2,1.20529e+06
fofb_125,core_area_um2,4.30396e+06
fofb_125,die_area_um2,4.52526e+06
fofb_125,engine_slots,5120
fofb_125,excepted_endpoints,19256
fofb_125,exceptions,16
fofb_125,hold_slack_ns,0.056572
fofb_125,max_delays_ns,28
fofb_125,period_ns,8
fofb_125,power_mw,24.4011
fofb_125,setup_slack_ns,1.32321
fofb_125,synth_cells,110124
fofb_125,timed_endpoints,74350
fofb_125,wire_length_um,4.05495e+06
fofb_150,bench_lanes,2
fofb_150,bench_loop_cycles,149
fofb_150,bench_vector_cycles,2560
fofb_150,cell_area_um2,1.20529e+06
fofb_150,core_area_um2,4.30396e+06
fofb_150,die_area_um2,4.52526e+06
fofb_150,engine_slots,5120
fofb_150,excepted_endpoints,19256
fofb_150,exceptions,16
fofb_150,hold_slack_ns,0.056571
fofb_150,max_delays_ns,26.667
fofb_150,period_ns,6.667
fofb_150,power_mw,29.231
fofb_150,setup_slack_ns,0.011439
fofb_150,synth_cells,110124
fofb_150,timed_endpoints,74350
fofb_150,wire_length_um,4.05494e+06
