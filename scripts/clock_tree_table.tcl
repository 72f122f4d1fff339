source flow/config.tcl
set_thread_count $threads
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/final.odb"}]
set spef $::env(CLOCK_SPEF)
set table [expr {[info exists ::env(CLOCK_TABLE)] ? $::env(CLOCK_TABLE) : "$build/tables/clock_tree.txt"}]
set roots {clk_core clk_slow clk_scan}
foreach file [list $odb $spef constraints/func.sdc] {
  if {![file readable $file]} { error "cannot read $file" }
}

define_corners slow
foreach lib [corner_libs slow] { read_liberty -corner slow $lib }
read_db $odb
set block [ord::get_db_block]

# clock-tree cells: name pattern, clock inputs, output
set tree_kinds {
  buffer {^sg13g2_(clk)?buf_} {A} X
  inverter {^sg13g2_(clk)?inv_} {A} Y
  delay {^sg13g2_dly} {A} X
  mux {^sg13g2_mux2_} {A0 A1} X
  gate {^sg13g2_s?lgcp_} {CLK} GCLK
}
set flip_flop {^sg13g2_(sdf|df|dl[hl])}

proc tree_kind {master} {
  foreach {kind pattern inputs output} $::tree_kinds {
    if {[regexp $pattern $master]} { return [list $kind $inputs $output] }
  }
  return {}
}

# cells and sinks below a net, level by level, up to cells already reached
# from another root
proc walk {net level {stop {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $stop $inst]} {
      lappend found [list joins $inst [[$iterm getMTerm] getName] $level]
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match *CLK $pin]} { lappend found [list memory $inst $pin $level] }
      continue
    }
    if {[regexp $::flip_flop $master]} {
      if {$pin eq "CLK"} { lappend found [list flip-flop $inst $pin $level] }
      continue
    }
    set kind [tree_kind $master]
    if {![llength $kind] || $pin ni [lindex $kind 1]} continue
    lappend found [list [lindex $kind 0] $inst $pin $level]
    set output [$inst findITerm [lindex $kind 2]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[walk [$output getNet] [expr {$level + 1}] $stop]
    }
  }
  return $found
}

# The database keeps brackets in net names escaped, the timer takes them bare.
proc bare {name} { string map {\\ {}} $name }

proc net_of {inst} {
  set output [$inst findITerm [lindex [tree_kind [[$inst getMaster] getName]] 2]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
  return [bare [[$output getNet] getName]]
}

# clk_scan reaches both trees through the multiplexers, so its table stops there
set claimed {}
foreach root $roots {
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $root" }
  set reached($root) [walk [$bterm getNet] 1 $claimed]
  if {![llength $reached($root)]} { error "$root reaches no cell" }
  foreach item $reached($root) { dict set claimed [lindex $item 1] 1 }
}

# routed length of every tree net
set tree_nets {}
foreach root $roots {
  lappend tree_nets [bare [[[$block findBTerm $root] getNet] getName]]
  foreach item $reached($root) {
    lassign $item kind inst
    if {$kind in {flip-flop memory joins}} continue
    set name [net_of $inst]
    if {$name ne ""} { lappend tree_nets $name }
  }
}
set tree_nets [lsort -unique $tree_nets]
set lengths_file [file rootname $table]_lengths.txt
file mkdir [file dirname $table]
report_wire_length -net $tree_nets -detailed_route -file $lengths_file
set lengths {}
set stream [open $lengths_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} { dict set lengths [bare $name] $length }
}
close $stream
if {[dict size $lengths] != [llength $tree_nets]} {
  error "wire length of [llength $tree_nets] tree nets asked, [dict size $lengths] read from $lengths_file"
}

set report [open $table w]
puts $report "clock tree of $odb"

# tree cells by level from each root
set tree_cells 0
foreach root $roots {
  puts $report ""
  set port_net [bare [[[$block findBTerm $root] getNet] getName]]
  puts $report "root $root: level 0 is the port net ([format %.1f [dict get $lengths $port_net]] um)"
  puts $report [format "  %-5s %6s %10s %10s  %s" level cells sinks "wire um" "cells by master"]
  array unset level_cells
  array unset level_sinks
  array unset level_wire
  set joins {}
  set deepest 0
  foreach item $reached($root) {
    lassign $item kind inst pin level
    if {$kind eq "joins"} {
      lappend joins "  joins the tree above at level $level: [bare [$inst getName]]/$pin"
      continue
    }
    set deepest [expr {max($deepest, $level)}]
    if {$kind in {flip-flop memory}} {
      incr level_sinks($level)
      continue
    }
    dict incr level_cells($level) [[$inst getMaster] getName]
    set name [net_of $inst]
    if {$name ne ""} {
      if {![info exists level_wire($level)]} { set level_wire($level) 0.0 }
      set level_wire($level) [expr {$level_wire($level) + [dict get $lengths $name]}]
    }
  }
  set root_cells 0
  set root_sinks 0
  set root_wire 0.0
  for {set level 1} {$level <= $deepest} {incr level} {
    set count 0
    set masters {}
    if {[info exists level_cells($level)]} {
      dict for {master number} $level_cells($level) {
        incr count $number
        lappend masters "[string map {sg13g2_ {}} $master] $number"
      }
    }
    set sink_count [expr {[info exists level_sinks($level)] ? $level_sinks($level) : 0}]
    set length [expr {[info exists level_wire($level)] ? [format %.1f $level_wire($level)] : "-"}]
    puts $report [format "  %-5d %6d %10d %10s  %s" $level $count $sink_count $length [join [lsort $masters] ", "]]
    incr root_cells $count
    incr root_sinks $sink_count
    if {$length ne "-"} { set root_wire [expr {$root_wire + $length}] }
  }
  puts $report [format "  %-5s %6d %10d %10.1f" all $root_cells $root_sinks $root_wire]
  foreach line $joins { puts $report $line }
  incr tree_cells $root_cells
}
puts $report ""
puts $report "tree cells in all: $tree_cells"


# flip-flops and memory clock pins below each clock gate
set gates {}
foreach item $reached(clk_core) {
  lassign $item kind inst pin level
  if {$kind eq "gate"} { lappend gates [list [bare [$inst getName]] $inst $level] }
}
foreach item $reached(clk_slow) {
  lassign $item kind inst pin level
  if {$kind eq "gate"} { lappend gates [list [bare [$inst getName]] $inst $level] }
}
set gated_memories 0
set gated_flops 0
puts $report ""
puts $report "clock gates: [llength $gates]"
puts $report [format "  %-68s %5s %6s %10s %8s" gate level cells flip-flops memories]
foreach item [lsort -dictionary -index 0 $gates] {
  lassign $item name inst level
  set flops 0
  set memories 0
  set cells 0
  foreach below [walk [[$inst findITerm GCLK] getNet] 0] {
    switch [lindex $below 0] {
      flip-flop { incr flops }
      memory { incr memories }
      default { incr cells }
    }
  }
  incr gated_memories $memories
  incr gated_flops $flops
  puts $report [format "  %-68s %5d %6d %10d %8d" $name $level $cells $flops $memories]
}
puts $report "flip-flops below a clock gate: $gated_flops"
puts $report "memory clock pins below a clock gate: $gated_memories"

# insertion delay at the slow corner, func mode, propagated clocks
# A warning while reading the constraints or the parasitics stops the run.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log line]} { error $line }

proc late {pin} { get_property $pin arrival_max_rise }
proc early {pin} { get_property $pin arrival_min_rise }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

puts $report ""
puts $report "insertion delay (ns), slow corner, func mode, propagated clocks, [file tail $spef]"
set memory_pins 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set lates {}
  set earlies {}
  set memories {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    if {[late $pin] eq ""} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend memories $pin
    } else {
      lappend lates [late $pin]
      lappend earlies [early $pin]
    }
  }
  if {![llength $lates]} { error "$name reaches no register" }
  puts $report [format "  %-10s %9s %8s %8s %8s %8s" $name registers earliest minimum mean maximum]
  puts $report [format "  %-10s %9d %8.3f %8.3f %8.3f %8.3f" "" [llength $lates] [tcl::mathfunc::min {*}$earlies] \
    [tcl::mathfunc::min {*}$lates] [mean $lates] [tcl::mathfunc::max {*}$lates]]
  if {[llength $memories]} {
    puts $report [format "  %-60s %-34s %8s %8s" "memory clock pin" master early late]
  }
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    puts $report [format "  %-60s %-34s %8.3f %8.3f" [get_full_name $pin] [[$inst getMaster] getName] [early $pin] [late $pin]]
    incr memory_pins
  }
}
close $report
puts [exec cat $table]
if {$memory_pins != 9} { error "$memory_pins memory clock pins timed, 9 expected" }
