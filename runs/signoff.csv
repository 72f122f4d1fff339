name,figure,value
fofb,bench_lanes,2
fofb,bench_loop_cycles,149
fofb,bench_vector_cycles,2560
fofb,cell_area_um2,1.35371e+06
fofb,core_area_um2,4.59828e+06
fofb,die_area_um2,4.82397e+06
fofb,engine_slots,5120
fofb,excepted_endpoints,18900
fofb,exceptions,16
fofb,hold_slack_ns,0.017883
fofb,max_delays_ns,28.333
fofb,period_ns,8.333
fofb,power_mw,53.6632
fofb,setup_slack_ns,0.975621
fofb,synth_cells,138429
fofb,timed_endpoints,73807
fofb,wire_length_um,4.40622e+06
