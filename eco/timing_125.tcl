# Timing round at 125 MHz on the routed 120 MHz base. The base is repaired
# to 6.667 ns at every stage, so this round mends only what misses 8.0 ns, or
# a slew or load limit, on the base's extracted wires.
set route_input $::env(BASE_BUILD)/final.odb
set repair_stage eco
source flow/postroute.tcl
