source flow/config.tcl
set_thread_count $threads
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
lappend corners typ sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C
set corner_names {slow typ fast}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "VIEWS FAIL $message"
}

# Every read runs with its log captured. An error or a warning fails the
# views, since a warning while reading a view (a net the SPEF cannot find, a
# pin the link cannot bind) leaves that view partly unread.
proc step {name script} {
  utl::teeStringBegin
  set failed [catch { uplevel 1 $script } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "$name: $message"
    return 0
  }
  set bad [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
  foreach line [lrange $bad 0 9] { fail "$name: $line" }
  if {[llength $bad] > 10} { fail "$name: [expr {[llength $bad] - 10}] more messages" }
  return [expr {![llength $bad]}]
}

proc finish {} {
  if {[llength $::failures]} {
    puts "VIEWS FAIL [llength $::failures] problems in $::views"
    exit 1
  }
  puts "VIEWS PASS $::views"
  exit 0
}

# ports of a view against the abstract's
proc compare_ports {name reference ports} {
  foreach port [lsort -dictionary [dict keys $reference]] {
    if {![dict exists $ports $port]} {
      fail "$name has no port $port"
    } elseif {[dict get $ports $port] ne [dict get $reference $port]} {
      fail "$name gives $port as [dict get $ports $port], the abstract as [dict get $reference $port]"
    }
  }
  foreach port [lsort -dictionary [dict keys $ports]] {
    if {![dict exists $reference $port]} { fail "$name has port $port, which the abstract lacks" }
  }
}

# loads of the net on a driver pin or port
proc loads {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { return -1 }
    set net [$term getNet]
  } else {
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return -1 }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { return -1 }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} { return 0 }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# A Tcl error anywhere below is reported as a failure of the views.
if {[catch {
  foreach file [list fofb.lef fofb.v fofb.spef {*}[lmap corner $corner_names { string cat fofb_$corner.lib }]] {
    if {![file exists $views/$file]} { fail "$views/$file is missing" }
  }
  if {[llength $failures]} finish

  # kit technology, the kit's own warnings aside
  read_lef $tech_lef

  # abstract
  step "abstract $views/fofb.lef" { read_lef $views/fofb.lef }
  set master [[ord::get_db] findMaster fofb]
  if {$master eq "NULL"} {
    fail "$views/fofb.lef holds no macro fofb"
    finish
  }
  set lef_ports {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      dict set lef_ports [$term getName] [string tolower [$term getIoType]]
    }
  }
  set layers {}
  foreach box [$master getObstructions] { dict set layers [[$box getTechLayer] getName] 1 }
  puts [format "abstract: %d signal pins, %d supply pins (%s), obstructions on %s" \
    [dict size $lef_ports] [llength $supplies] [join $supplies " "] [join [lsort -dictionary [dict keys $layers]] " "]]

  # timing models, a corner each
  define_corners {*}$corner_names
  foreach corner $corner_names {
    set lib $views/fofb_$corner.lib
    if {![step "model $lib" { read_liberty -corner $corner $lib }]} continue
    set library [sta::find_liberty fofb_$corner]
    if {$library eq "NULL"} { fail "$lib holds no library fofb_$corner"; continue }
    set cell [$library find_liberty_cell fofb]
    if {$cell eq "NULL"} { fail "$lib holds no cell fofb"; continue }

    # write_timing_model lists the supply pins as plain inputs, so the pins
    # named as the abstract's supplies are set aside.
    set lib_ports {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells fofb_$corner/fofb]] {
      if {[$pin is_bus] || [get_name $pin] in $supplies} continue
      dict set lib_ports [get_name $pin] [get_property $pin direction]
    }
    set arcs 0
    set sets [$cell timing_arc_sets]
    foreach set $sets { incr arcs [llength [$set timing_arcs]] }
    puts [format "model %s: %d signal pins, %d arc sets, %d arcs" $corner [dict size $lib_ports] [llength $sets] $arcs]
    if {![llength $sets]} { fail "$lib has no timing arcs" }
    compare_ports $lib $lef_ports $lib_ports
  }

  # netlist on the kit's cells and memories
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach corner $corner_names {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  if {![step "netlist $views/fofb.v" { read_verilog $views/fofb.v; link_design fofb }]} finish
  set block [ord::get_db_block]
  set netlist_ports {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set netlist_ports [$term getName] [string tolower [$term getIoType]]
  }
  set macros 0
  foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
  puts [format "netlist: %d instances (%d memories), %d nets, %d ports" \
    [llength [$block getInsts]] $macros [llength [$block getNets]] [dict size $netlist_ports]]
  compare_ports $views/fofb.v $lef_ports $netlist_ports

  # parasitics on the netlist
  step "parasitics $views/fofb.spef" { read_spef $views/fofb.spef }

  # A driver that reaches no load (a clock tree's dummy load, an input that
  # feeds nothing) has no wire to extract, so only drivers with loads count.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation - count listed partial]} {
    fail "the annotation report could not be read"
  } else {
    set loadless 0
    set missing {}
    foreach name [split [string trim $listed] \n] {
      set name [string trim $name]
      if {$name eq ""} continue
      set count [loads $name]
      if {$count == 0} { incr loadless } else { lappend missing [list $name $count] }
    }
    set wired 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr wired }
    }
    puts [format "parasitics: %d of %d nets with loads annotated, %d drivers without a load, %d partially annotated" \
      [expr {$wired - [llength $missing]}] $wired $loadless $partial]
    foreach driver [lrange $missing 0 9] {
      lassign $driver name count
      fail [expr {$count < 0 ? "$views/fofb.spef names $name, which the netlist lacks" : "$views/fofb.spef has no parasitics for the net driven by $name"}]
    }
    if {[llength $missing] > 10} { fail "$views/fofb.spef misses [expr {[llength $missing] - 10}] more nets" }
    if {$partial} { fail "$views/fofb.spef annotates $partial drivers partially" }
  }
} message]} { fail $message }

finish
