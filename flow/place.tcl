source flow/open.tcl
read_db $build/pdn.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers

# global placement
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
save_stage global_place

# scan chains in placement order
source flow/stitch.tcl

# The resizer leaves a net under case analysis alone, so scan_en is freed
# while the design is repaired and held low again for timing.
# every switching port gets its own buffer at the pin
buffer_ports -inputs -outputs

# the reset nets' own trees, in place of the placer's buffers
source flow/reset_tree.tcl

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# setup repair at the slow corner with both corners loaded
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
optimize_mirroring

# supplies of the new cells, and every cell on the grid
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "$net does not reach every cell" }
}

# every endpoint must be constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unchecked [string trim [utl::teeStringEnd]]
if {$unchecked ne ""} { error "check_setup:\n$unchecked" }

save_stage place

# reports; setup is worst at the slow corner, hold at the fast one
estimate_parasitics -placement
utl::redirectFileBegin $build/place_report.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $build/place_paths.txt
