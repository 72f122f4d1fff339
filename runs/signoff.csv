name,figure,value
fofb,bench_lanes,2
fofb,bench_loop_cycles,149
fofb,bench_vector_cycles,2560
fofb,cell_area_um2,1.24724e+06
fofb,core_area_um2,3.30878e+06
fofb,die_area_um2,3.5e+06
fofb,engine_slots,5120
fofb,excepted_endpoints,18888
fofb,exceptions,16
fofb,hold_slack_ns,-1.95933
fofb,max_delays_ns,28.333
fofb,period_ns,8.333
fofb,power_mw,47.4563
fofb,setup_slack_ns,0.857443
fofb,synth_cells,136519
fofb,timed_endpoints,68845
fofb,wire_length_um,3.90017e+06
