source flow/open.tcl
read_db $build/place.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers

# The memories' clock pins leave the clock net while the trees are built, and
# join them again on the free-running tree above the flip-flops that capture
# their reads, so that a read launches ahead of its capture.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} { error "[$inst getName] has no clock" }
  lappend memories $inst
  $pin disconnect
}

# clock trees below both clock multiplexers
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -tree_buf $cts_tree_buffer -sink_clustering_buffer $cts_leaf_buffer

# memory clock pins on the tree
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return [[$inst findITerm A] getNet] }
  if {[string match sg13g2_slgcp_* $master]} { return [[$inst findITerm CLK] getNet] }
  return NULL
}
proc is_gated {net} {
  set key [$net getName]
  if {[dict exists $::gated $key]} { return [dict get $::gated $key] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set result 0
  } elseif {[string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
    set result 1
  } else {
    set parent [tree_parent $net]
    set result [expr {$parent eq "NULL" ? 0 : [is_gated $parent]}]
  }
  dict set ::gated $key $result
  return $result
}
set gated {}

foreach inst $memories {
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict incr leaves [[$clock getNet] getName] }
    }
  }
  if {![dict size $leaves]} { error "no read capture found for [$inst getName]" }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  # A tap below the capture's gate would stop the memory clock with it, so
  # the climb goes on past any gate.
  set net $leaf
  for {set level 0} {$level < $cts_memory_levels || [load_count $net] >= $cts_cluster_size || [is_gated $net]} {incr level} {
    set parent [tree_parent $net]
    if {$parent eq "NULL"} { error "[$inst getName]: the tree above [$leaf getName] has only $level levels" }
    set net $parent
  }
  [$inst findITerm A_CLK] connect $net
  puts "[$inst getName] clocked from [$net getName], $level levels above [$leaf getName]"
}

set_propagated_clock [all_clocks]

# A memory whose tap still clocks it later than $cts_memory_latest at the slow
# corner on estimated wires climbs further. At that bound the routed memory
# clocks arrive within the range of release 1.0 (3.35 to 3.47 ns in
# sign-off); the golden memory, four levels above its capture, came out at
# 3.70 ns without it.
proc memory_arrival {inst} {
  get_property [get_pins -of_objects [get_cells [$inst getName]] -filter lib_pin_name==A_CLK] arrival_max_rise
}
estimate_parasitics -placement
foreach inst $memories {
  set pin [$inst findITerm A_CLK]
  set arrival [memory_arrival $inst]
  set climbed 0
  while {$arrival > $cts_memory_latest} {
    set parent [tree_parent [$pin getNet]]
    if {$parent eq "NULL"} { error "[$inst getName]: clock at $arrival ns with no level left to climb" }
    $pin disconnect
    $pin connect $parent
    incr climbed
    estimate_parasitics -placement
    set arrival [memory_arrival $inst]
  }
  puts [format "%s clocked from %s at %.3f ns, %d more levels" [$inst getName] [[$pin getNet] getName] $arrival $climbed]
}

# clock pins grouped by position: each group lies within $diameter um of its
# first pin, in x and in y
proc compact_groups {pins diameter} {
  set rows {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
    lappend rows [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set rows [lsort -real -index 1 [lsort -index 0 $rows]]
  set groups {}
  while {[llength $rows]} {
    lassign [lindex $rows 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach row $rows {
      lassign $row pin x y
      if {abs($x - $seed_x) <= $diameter && abs($y - $seed_y) <= $diameter} {
        lappend group [list $pin $x $y]
      } else {
        lappend rest $row
      }
    }
    lappend groups $group
    set rows $rest
  }
  return $groups
}

# one buffer ahead of a group of clock pins, at their centre
proc buffer_group {net_name group cell} {
  set x 0.0
  set y 0.0
  foreach row $group {
    set x [expr {$x + [lindex $row 1] / [llength $group]}]
    set y [expr {$y + [lindex $row 2] / [llength $group]}]
  }
  insert_buffer -buffer_cell $cell -net $net_name -load_pins [get_pins [lmap row $group { lindex $row 0 }]] \
    -location [list $x $y] -buffer_name clock_trim_buffer -net_name clock_trim_net
}

# The small gated subtrees come out late and the registers that share a net
# with the gates' clock pins early, which spread clk_core by 0.89 ns against
# its 0.8 ns target. Drivers whose loads see a slow edge are upsized, then
# the earliest registers are moved behind a buffer of their own, one net at a
# time.
proc register_arrivals {} {
  set rows {}
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend rows [list $arrival $name] }
  }
  return [lsort -real -index 0 $rows]
}

estimate_parasitics -placement
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cts_tree_buffer} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$worst > $clock_trim_slew} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $clock_trim_driver]
    incr upsized
  }
}
estimate_parasitics -placement
set arrivals [register_arrivals]
puts [format "clock trim: %d drivers upsized, clk_core registers %.3f to %.3f ns" $upsized \
  [lindex $arrivals 0 0] [lindex $arrivals end 0]]

for {set round 0} {$round < $clock_trim_rounds} {incr round} {
  set low [expr {[lindex $arrivals end 0] - $clock_trim_window}]
  set groups {}
  foreach row $arrivals {
    lassign $row arrival name
    if {$arrival >= $low} break
    dict lappend groups [[sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]] getName] $name
  }
  # Each buffer sits at the centre of registers that lie close together: a
  # net's early registers can be far apart, and one buf_2 for all of them gave
  # 250 ps of clock slew at the typical corner against 150. Instance and net
  # names differ, since a netlist keeps cells and wires in one namespace.
  set buffers 0
  dict for {net_name pins} $groups {
    foreach group [compact_groups $pins $cts_cluster_diameter] {
      buffer_group $net_name $group $clock_trim_cell
      incr buffers
    }
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  puts [format "clock trim round %d: %d nets, %d buffers, clk_core registers %.3f to %.3f ns" $round [dict size $groups] $buffers \
    [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}

# A register left on a long upper net of the tree sees a slow edge there (two
# on a 1.7 mm net read 250 ps at the typical corner). Register clock pins
# whose slew exceeds $clock_pin_slew at the slow corner get a buffer of their
# own beside them, or one for each close group.
estimate_parasitics -placement
set slow_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[string match */A_CLK $name]} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $clock_pin_slew} {
    dict lappend slow_pins [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $name
  }
}
set buffers 0
dict for {net_name pins} $slow_pins {
  foreach group [compact_groups $pins $cts_cluster_diameter] {
    buffer_group $net_name $group $cts_leaf_buffer
    incr buffers
  }
}
estimate_parasitics -placement
set arrivals [register_arrivals]
puts [format "clock pin slew: %d buffers for %d nets, clk_core registers %.3f to %.3f ns" $buffers \
  [dict size $slow_pins] [lindex $arrivals 0 0] [lindex $arrivals end 0]]

detailed_placement
check_placement -verbose

# In the test modes clk_scan drives both trees, and the slow tree is far
# smaller than the core tree. Delay cells at its root bring its mean insertion
# delay to that of the core registers, since the test modes' port budgets count
# from the mean arrival over all registers. With the gated subtrees the FIFO's
# core-side registers arrive 0.6 ns before that mean, and a slow tree balanced
# to them left slow_data 0.1 ns short of output hold in shift and capture. The
# crossings get delay cells of their own in the test hold stage. Both
# clocks start at their ports in func, so their arrivals compare directly.
# Cells are added largest first, each kept only while it brings the two
# closer.
proc mean_insertion {clock pattern} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![string match $pattern [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { error "no register clock pin of $clock matches $pattern" }
  return [expr {$total / $count}]
}
proc balance_gap {} {
  estimate_parasitics -placement
  expr {[mean_insertion clk_core $::clock_balance_target] - [mean_insertion clk_slow *]}
}
set slow_mux [$block findInst $slow_clock_mux]
if {$slow_mux eq "NULL"} { error "no instance $slow_clock_mux" }
set slow_root [[$slow_mux findITerm X] getNet]
set location [lmap value [$slow_mux getLocation] { ord::dbu_to_microns $value }]
set gap [balance_gap]
set count 0
foreach cell $clock_delay_cells {
  while {$gap > 0} {
    # the new cell drives the root net, which keeps the tree
    insert_buffer -buffer_cell $cell -net [$slow_root getName] -location $location \
      -buffer_name slow_clock_delay -net_name slow_clock_delay_net
    set next [balance_gap]
    if {abs($next) < abs($gap)} {
      set gap $next
      incr count
      continue
    }
    # it overshoots, so its driver takes the root net again
    set inst [[$slow_root getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    odb::dbInst_destroy $inst
    $driver disconnect
    $driver connect $slow_root
    odb::dbNet_destroy $input
    set gap [balance_gap]
    break
  }
}
puts [format "slow tree: %d delay cells, mean insertion %.3f ns from the core registers" $count $gap]
detailed_placement
check_placement -verbose

# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# Shift paths (Q to SCD) are timed only with scan_en free, and they share the
# functional trees, so hold is repaired with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "$net does not reach every cell" }
}

save_stage cts

# reports
estimate_parasitics -placement
utl::redirectFileBegin $build/cts_report.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $build/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 >> $build/cts_paths.txt

# figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area [expr {[rsz::design_area] * 1e12}]
set figures [open $build/cts_figures.txt a]
puts $figures "die_um [ord::dbu_to_microns [[$block getDieArea] dx]]x[ord::dbu_to_microns [[$block getDieArea] dy]]"
puts $figures "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "area_um2 [format %.0f $area]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
close $figures
