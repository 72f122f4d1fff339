source flow/open.tcl
read_db $build/cts.odb

# In the capture cycle clk_scan clocks both trees, so the FIFO crossings and
# the slow output register become paths of one clock. Their hold is repaired
# here with the capture constraints alone; the paths within one domain are the
# functional ones and were repaired after the tree.
set ::clock_tree_built 1
read_constraints constraints/capture.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $dont_use
# The trees meet only on average, and after routing the fast corner left the
# synchronizers' first stages short of hold. Each crossing's first stage
# therefore takes its input through a delay cell, which the crossing's bound
# of one core period in func easily allows.
set delayed 0
foreach cell [get_cells *stage1*] {
  set matched 0
  foreach pattern $crossing_synchronizers {
    if {[string match $pattern [get_full_name $cell]]} { set matched 1 }
  }
  if {!$matched} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    insert_buffer -buffer_cell $synchronizer_delay_cell -load_pins $pin \
      -buffer_name synchronizer_delay -net_name synchronizer_delay
    incr delayed
  }
}
if {$delayed != $crossing_synchronizer_count} {
  error "$delayed synchronizer inputs delayed, expected $crossing_synchronizer_count"
}

estimate_parasitics -placement
puts "capture hold before repair: [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "capture hold after repair: [format %.3f $hold] ns"
save_stage test_hold

set figures [open $build/test_hold_figures.txt a]
puts $figures "capture_hold_wns_ns [format %.3f $hold]"
puts $figures "capture_setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
close $figures
