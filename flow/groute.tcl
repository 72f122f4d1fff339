source flow/open.tcl
read_db $build/test_hold.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_layer_rc -layer Metal5 -capacitance $metal5_capacitance
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers

# Crowding Metal2 slows the detailed router most, so the lower layers keep
# more of their tracks in reserve.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
pin_access
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $build/groute_congestion.rpt
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log line overflow]} { error "no congestion report from global_route" }

# Setup and hold on the global routes' parasitics. The moved cells are
# rerouted incrementally, and shift paths are repaired with scan_en free as
# after the tree.
if {$overflow == 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $groute_hold_margin -setup_margin $setup_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement -verbose
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion
  set log [utl::teeStringEnd]
  if {[regexp -line {^Total\s.*\s(\d+)\s*$} $log line repaired_overflow]} { set overflow $repaired_overflow }
}

# antennas on the global routes
if {$overflow == 0} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  global_connect
}

# timing on the global routes
estimate_parasitics -global_routing
utl::redirectFileBegin $build/groute_report.txt
puts "overflow $overflow"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $build/groute_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 >> $build/groute_paths.txt

# figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area [expr {[rsz::design_area] * 1e12}]
set figures [open $build/groute_figures.txt a]
puts $figures "die_um [ord::dbu_to_microns [[$block getDieArea] dx]]x[ord::dbu_to_microns [[$block getDieArea] dy]]"
puts $figures "overflow $overflow"
puts $figures "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "area_um2 [format %.0f $area]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
close $figures

# A congested result is kept for inspection under another name, so that the
# detailed router never starts from it.
if {$overflow > 0} {
  write_db $build/groute_overflow.odb
  error "global route leaves an overflow of $overflow"
}
save_stage groute
