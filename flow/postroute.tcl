source flow/open.tcl
if {![info exists route_input]} { set route_input $build/droute.odb }
if {![info exists repair_stage]} { set repair_stage postroute }
read_db $route_input
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The routed nets keep their global route guides, which the incremental
# route starts from. grt::have_routes is not used to check this, because after
# it the incremental route rewrote the guides of every net.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} { incr guided }
}
if {$guided == 0} { error "$route_input holds no global route guides" }

# Parasitics are extracted in a session of their own. Extraction in this
# session rewrites the nets' wires in an order that the detailed router later
# takes for half a million violations.
set ::env(EXTRACT_ODB) $route_input
set ::env(EXTRACT_SPEF) $build/${repair_stage}_start.spef
exec openroad -exit -no_init -no_splash flow/extract.tcl >& $build/${repair_stage}_extract.log
read_spef $build/${repair_stage}_start.spef
utl::redirectFileBegin $build/${repair_stage}_start_report.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# cells as routed
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# The detailed router misreads its own wires where a segment carries an
# extension, at pins off the routing grid, and stops with DRT-1010 on a
# database read back from disk. Those nets lose their wires before the router
# or the incremental global route first reads the database, and are routed
# again with the repaired ones; if nothing is repaired, the routed database is
# kept as it was read.
set extended_nets [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set extended_nets [$net getName] $net
      break
    }
  }
}
foreach net [dict values $extended_nets] { odb::dbWire_destroy [$net getWire] }

# Every routed cell is locked before the incremental global route starts and
# unlocked after it ends, so that only new and resized cells are legalized and
# the route sees no other change.
set locked {}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Slew and load are repaired against the extracted wires, with margins for
# the sign-off extraction's maximum RC at the slow corner. Timing repair only
# mends what misses the period, so that a met design is left as routed.
repair_design -slew_margin $postroute_slew_margin -cap_margin $postroute_cap_margin
repair_timing -setup -skip_buffer_removal -repair_tns 100

# Shift paths (Q to SCD) are timed with scan_en free, as in the tree stage.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -skip_buffer_removal -hold_margin $postroute_hold_margin
set_case_analysis 0 [get_ports scan_en]

# added and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
    lappend resized $name
  }
}
set removed {}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
if {[llength $removed] > 0} { error "repair removed [llength $removed] cells: [lrange $removed 0 9]" }

set moved {}
if {[llength $added] + [llength $resized] > 0} {
  remove_fillers
  foreach name $resized { [$block findInst $name] setPlacementStatus PLACED }
  detailed_placement
  check_placement -verbose
  foreach name $resized {
    if {[[$block findInst $name] getLocation] ne [lindex [dict get $start_cells $name] 1]} { lappend moved $name }
  }

  # nets whose pins were added or moved lose their wires and are routed again
  set nets $extended_nets
  foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }

  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set drc_report $build/${repair_stage}_drc.rpt
  set route_options [list -output_drc $drc_report -output_maze $build/${repair_stage}_maze.log -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} break
    repair_antennas $antenna_diode
    detailed_route {*}$route_options
  }
  check_antennas -report_file $build/${repair_stage}_antennas.rpt
  set antenna_nets [check_antennas]
  global_connect
  save_stage $repair_stage
} else {
  file copy -force $route_input $build/$repair_stage.odb
}

# touched cells, one line each
set changes [open $build/${repair_stage}_changes.txt w]
foreach name $added { puts $changes "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name $resized {
  puts $changes "resized $name [lindex [dict get $start_cells $name] 0] [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved { puts $changes "moved $name" }
close $changes

# figures; the router's report holds one violation a marker
set figures [open $build/${repair_stage}_figures.txt a]
puts $figures "start_cells [dict size $start_cells]"
puts $figures "cells_added [llength $added]"
puts $figures "cells_resized [llength $resized]"
puts $figures "cells_moved [llength $moved]"
if {![info exists nets]} {
  puts $figures "nets_rerouted 0"
  close $figures
  return
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $file
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts $figures "nets_rerouted [dict size $nets]"
puts $figures "router_violations $violations"
puts $figures "antenna_nets $antenna_nets"
puts $figures "unrouted_nets $unrouted"
close $figures
if {$violations > 0} { error "detailed route leaves $violations violations" }
if {$unrouted > 0} { error "$unrouted nets are not routed" }
