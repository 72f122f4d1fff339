source flow/config.tcl
read_db $build/cts.odb

# the slow tree without its delay cells, which the clock report must reject in
# the test modes
set block [ord::get_db_block]
set output [[$block findInst $slow_clock_mux] findITerm X]
set net [$output getNet]
set chain {}
while 1 {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] {}]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] ni $clock_delay_cells} break
  lappend chain $inst $net
  set net [[$inst findITerm X] getNet]
}
if {![llength $chain]} { error "no delay cell at the slow clock root" }
$output disconnect
foreach {inst input} $chain {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input
}
$output connect $net
puts "[expr {[llength $chain] / 2}] delay cells removed"

file mkdir $build/cases
write_db $build/cases/unbalanced_tree.odb
