name,figure,value
fofb,bench_lanes,2
fofb,bench_loop_cycles,149
fofb,bench_vector_cycles,2560
fofb,cell_area_um2,1.22485e+06
fofb,core_area_um2,4.30396e+06
fofb,die_area_um2,4.52526e+06
fofb,engine_slots,5120
fofb,excepted_endpoints,19224
fofb,exceptions,16
fofb,hold_slack_ns,0.023439
fofb,max_delays_ns,28.333
fofb,period_ns,8.333
fofb,power_mw,24.8121
fofb,setup_slack_ns,1.33885
fofb,synth_cells,110124
fofb,timed_endpoints,74334
fofb,wire_length_um,4.06742e+06
fofb_125,bench_lanes,2
fofb_125,bench_loop_cycles,149
fofb_125,bench_vector_cycles,2560
fofb_125,cell_area_um2,1.22485e+06
fofb_125,core_area_um2,4.30396e+06
fofb_125,die_area_um2,4.52526e+06
fofb_125,engine_slots,5120
fofb_125,excepted_endpoints,19224
fofb_125,exceptions,16
fofb_125,hold_slack_ns,0.023439
fofb_125,max_delays_ns,28
fofb_125,period_ns,8
fofb_125,power_mw,25.8708
fofb_125,setup_slack_ns,1.00585
fofb_125,synth_cells,110124
fofb_125,timed_endpoints,74334
fofb_125,wire_length_um,4.06742e+06
