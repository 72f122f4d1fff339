source flow/config.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/final.odb"}]
if {![file exists $odb]} { error "no database $odb" }
read_db $odb
set block [ord::get_db_block]

# Cells that a memory clock may pass on its way from the port. A clock gate,
# or any other cell, between the port and A_CLK fails the check.
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
proc tree_cell {inst} {
  if {[$inst getName] in $::clock_muxes} { return 1 }
  set master [[$inst getMaster] getName]
  foreach pattern $::tree_cells {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# Each path from net back to a port: the cells passed, nearest first, or a
# problem. Multiplexers are followed through both clock inputs.
proc trace {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]]} { return [list [list ok [list "port [[lindex [$net getBTerms] 0] getName]"]]] }
    return [list [list bad [list "undriven net [$net getName]"]]]
  }
  set inst [$driver getInst]
  set cell "[$inst getName] ([[$inst getMaster] getName])"
  if {![tree_cell $inst]} { return [list [list bad [list $cell]]] }
  set paths {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$inst getName] in $::clock_muxes && [[$iterm getMTerm] getName] eq "S"} continue
    foreach path [trace [$iterm getNet]] {
      lassign $path status cells
      lappend paths [list $status [concat [list $cell] $cells]]
    }
  }
  if {![llength $paths]} { return [list [list bad [list "$cell with no input"]]] }
  return $paths
}

set failures {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL"} continue
  incr count
  set name [$inst getName]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    puts [format "%-56s unconnected" $name]
    lappend failures "$name: A_CLK unconnected"
    continue
  }

  # tap depth: cells between the clock multiplexer and A_CLK
  set depth ""
  foreach path [trace $net] {
    lassign $path status cells
    if {$status ne "ok"} {
      lappend failures "$name: [lindex $cells end] between A_CLK and the clock port"
      continue
    }
    set mux [lsearch -glob $cells "u_*_clock_mux.u_cell *"]
    if {$mux < 0} {
      lappend failures "$name: no clock multiplexer between A_CLK and [lindex $cells end]"
      continue
    }
    # every memory belongs to clk_core
    set root [lindex [lindex $cells $mux] 0]
    if {$root ne [lindex $::clock_muxes 0]} {
      lappend failures "$name: clocked from the tree of $root"
      continue
    }
    set depth $mux
  }
  puts [format "%-56s from %-40s %s" $name [$net getName] \
    [expr {$depth eq "" ? "" : "$depth cells below [lindex [lindex $cells $depth] 0]"}]]
}
if {!$count} { lappend failures "no memory with an A_CLK pin in $odb" }

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "memory clocks: [llength $failures] failures in $odb" }
puts "PASS memory clocks: $count memories clocked from the free-running trees in $odb"
