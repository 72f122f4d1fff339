source flow/config.tcl
set odb [expr {[info exists ::env(GATE_ODB)] ? $::env(GATE_ODB) : "$build/cts.odb"}]
set clk_core_period [expr {[info exists ::env(GATE_PERIOD)] ? $::env(GATE_PERIOD) : 8.0}]
set prefix [expr {[info exists ::env(GATE_PREFIX)] ? $::env(GATE_PREFIX) : "$build/gate_enables"}]
if {![file exists $odb]} { error "no database $odb" }

define_corners slow
foreach lib [corner_libs slow] { read_liberty -corner slow $lib }
read_db $odb
set block [ord::get_db_block]

# Any warning while reading the constraints stops the check.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch { read_sdc constraints/func.sdc } message]
set log [utl::teeStringEnd]
if {$failed} { error "constraints/func.sdc: $message" }
if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $log line]} { error "constraints/func.sdc: $line" }
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

proc find {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "no pin $name" }
  return $pin
}
proc late {name} { get_property [find $name] arrival_max_rise }

# clock pins of the registers below a gate, through the buffers of its subtree
proc leaves {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[$output getNet] ne "NULL"} { lappend pins {*}[leaves [$output getNet]] }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

set rows {}
set failures {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set slack [get_property [find $name/GATE] slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    lappend failures "$name/GATE has no setup check"
    continue
  }
  set clock [late $name/CLK]
  set net [[$inst findITerm GCLK] getNet]
  set pins [expr {$net eq "NULL" ? {} : [leaves $net]}]
  if {![llength $pins]} {
    lappend failures "$name clocks no register"
    continue
  }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [late $pin]}] }
  set below [expr {$total / [llength $pins] - $clock}]
  lappend rows [list $name $slack [late $name/GATE] $clock $below [llength $pins]]
  if {$slack < 0} { lappend failures [format "%s/GATE setup slack %.3f ns" $name $slack] }
}
if {![llength $rows]} { lappend failures "no sg13g2_slgcp cell in $odb" }

set report [open $prefix.txt w]
puts $report "clock gate enables, setup at the slow corner, clk_core period $clk_core_period ns, propagated clocks, $odb"
puts $report "[llength $rows] gates"
if {[llength $rows]} {
  set slacks [lmap row $rows { lindex $row 1 }]
  puts $report [format "worst slack %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
  puts $report ""
  puts $report [format "%-72s %8s %8s %8s %8s %6s" gate slack enable clock below leaves]
  foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
    lassign $row name slack enable clock below count
    puts $report [format "%-72s %8.3f %8.3f %8.3f %8.3f %6d" $name $slack $enable $clock $below $count]
  }
}
foreach failure $failures { puts $report "FAIL $failure" }
close $report
puts [exec cat $prefix.txt]
if {[llength $failures]} { error "gate enables at $clk_core_period ns: [llength $failures] failures" }
puts "PASS gate enables: [llength $rows] gates meet setup at $clk_core_period ns"
