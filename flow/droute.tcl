source flow/open.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_routing_layers -signal $route_layers -clock $route_layers
if {![grt::have_routes]} { error "$build/groute.odb holds no global routes" }

# detailed route
set drc_report $build/droute_drc.rpt
set route_options [list -output_drc $drc_report -output_maze $build/droute_maze.log -verbose 1]
detailed_route {*}$route_options

# Each round of antenna repair reruns the router's first passes.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  repair_antennas $antenna_diode
  detailed_route {*}$route_options
}
check_antennas -report_file $build/droute_antennas.rpt
set antenna_nets [check_antennas]

global_connect
save_stage droute

# figures; the router's report holds one violation a marker
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $file
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
set figures [open $build/droute_figures.txt a]
puts $figures "router_violations $violations"
puts $figures "antenna_nets $antenna_nets"
puts $figures "unrouted_nets $unrouted"
close $figures
if {$violations > 0} { error "detailed route leaves $violations violations" }
if {$unrouted > 0} { error "$unrouted nets are not routed" }
