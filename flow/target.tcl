source flow/open.tcl
read_db $build/place.odb

# the placed design at the period of the 150 MHz ECO (TARGET_PERIOD)
set clk_core_period $::env(TARGET_PERIOD)
read_constraints constraints/func.sdc
set_wire_parasitics
estimate_parasitics -placement

# Memory read captures are left out: their access time alone is 6.4 to 6.9 ns.
set failing {}
set worst 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [get_property $path startpoint]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $start] ref_name]]} continue
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  lappend failing [list [get_full_name [get_property $path endpoint]] [format %.3f $slack]]
}

set report [open $build/target_$::env(TARGET_PERIOD).txt w]
puts $report "target period $::env(TARGET_PERIOD) ns, memory read captures left out"
puts $report "failing endpoints [llength $failing]"
puts $report "worst slack [format %.3f $worst]"
foreach item $failing { puts $report [join $item " "] }
close $report
puts "target $::env(TARGET_PERIOD) ns: [llength $failing] failing endpoints, worst slack [format %.3f $worst] ns"
