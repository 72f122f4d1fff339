set scan_period 40.0

# clocks
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# capture mode: one clk_scan pulse clocks both trees through the clock
# multiplexers, so the FIFO crossings are timed as paths of one clock, hold too
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

# scan ports, west
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $scan_in
set_input_delay {*}$scan_outside -min 0.0 $scan_in
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the tester in clk_scan
set inputs [get_ports {ingress_valid ingress_data[*] fast_ready slow_ready}]
set outputs [get_ports {ingress_ready fast_valid fast_data[*] slow_valid slow_data[*]}]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $inputs
set_input_delay {*}$scan_outside -min 0.0 $inputs
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $outputs
set_output_delay {*}$scan_outside -min 0.0 $outputs

# resets
# In test mode rst_core_n bypasses its synchronizer and clears the core
# registers directly. rst_slow_n clears no register there: with rst_core_n it
# only stops the FIFO, through the two-stage run synchronizers that clk_scan
# clocks in test mode. Patterns hold both pins high through shift and capture,
# so the pins are bounded to half a scan period and have no hold or removal
# check; the zero input delay only gives the bound a start.
set reset_pins [get_ports {rst_core_n rst_slow_n}]
set_input_delay {*}$scan_outside 0.0 $reset_pins
set_max_delay -ignore_clock_latency -from $reset_pins [expr {0.5 * $scan_period}]
set_false_path -hold -from $reset_pins
