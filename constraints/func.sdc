if {![info exists clk_core_period]} { set clk_core_period 8.333 }

# clocks
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_slow -period 25.0 [get_ports clk_slow]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_slow]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_slow}]

# functional mode: both clock multiplexers pass the functional clocks and the
# clock gates' test enables are off
set_case_analysis 0 [get_ports test_mode]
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
set core_outside [at_mean_arrival clk_core]
set slow_outside [at_mean_arrival clk_slow]

# ingress, north
set ingress_in [get_ports {ingress_valid ingress_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $clk_core_period}] $ingress_in
set_input_delay {*}$core_outside -min 0.0 $ingress_in
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_core_period}] [get_ports ingress_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ingress_ready]

# fast egress, south
set fast_out [get_ports {fast_valid fast_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.35 * $clk_core_period}] $fast_out
set_output_delay {*}$core_outside -min 0.0 $fast_out
set_input_delay {*}$core_outside -max [expr {0.35 * $clk_core_period}] [get_ports fast_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports fast_ready]

# slow egress, east
set slow_out [get_ports {slow_valid slow_data[*]}]
set_output_delay {*}$slow_outside -max 12.5 $slow_out
set_output_delay {*}$slow_outside -min 0.0 $slow_out
set_input_delay {*}$slow_outside -max 12.5 [get_ports slow_ready]
set_input_delay {*}$slow_outside -min 0.0 [get_ports slow_ready]

# resets
# Both reset pins are asynchronous and reach only synchronizers, directly and
# through the FIFO's stop AND. They are bounded to one core period and have no
# hold check; the zero input delay only gives the bound a start.
set reset_pins [get_ports {rst_core_n rst_slow_n}]
set_input_delay {*}$core_outside 0.0 $reset_pins
set_max_delay -ignore_clock_latency -from $reset_pins $clk_core_period
set_false_path -hold -from $reset_pins

# FIFO crossings
# The Gray pointers and the FIFO words cross between the asynchronous core and
# slow clocks through synchronizers; each is bounded to one core period so that
# the pointer bits arrive within one sampling edge, and hold has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_slow] $clk_core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_slow] -to [get_clocks clk_core] $clk_core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_slow]
set_false_path -hold -from [get_clocks clk_slow] -to [get_clocks clk_core]

# scan ports, west
# With scan_en low the chains carry no data, but each chain's pins are timed
# in its own clock so that no endpoint is left unconstrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $clk_core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$slow_outside -max 12.5 [get_ports {scan_in[8]}]
set_input_delay {*}$slow_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$slow_outside -max 12.5 [get_ports {scan_out[8]}]
set_output_delay {*}$slow_outside -min 0.0 [get_ports {scan_out[8]}]
