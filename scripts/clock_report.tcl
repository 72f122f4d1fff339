source flow/config.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/final.odb"}]
set prefix [expr {[info exists ::env(CLOCK_PREFIX)] ? $::env(CLOCK_PREFIX) : "$build/clock_${mode}_$corner"}]

define_corners $corner
foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
read_db $odb
set block [ord::get_db_block]

# Clock-path transition limits are taken from the constraints as they are read.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $words 0]
    foreach clock [get_clocks {*}[lrange $words 1 end]] {
      dict set ::slew_limits [get_name $clock] $limit
    }
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# extracted wires once routed, estimated ones before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  read_spef $prefix.spef
} else {
  estimate_parasitics -placement
}

proc late {pin} { get_property $pin arrival_max_rise }
proc early {pin} { get_property $pin arrival_min_rise }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set report [open $prefix.txt w]
puts $report "mode $mode, corner $corner, [expr {$routed ? {extracted} : {estimated}}] parasitics, $odb"
set failures {}

# insertion delay and skew over registers and memory clock pins
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set arrival [late $pin]
    if {$arrival eq ""} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend memories $pin
    } else {
      lappend registers [list $arrival [early $pin]]
    }
  }
  if {![llength $registers]} {
    lappend failures "$name reaches no register"
    continue
  }
  set lates [lmap item $registers { lindex $item 0 }]
  set earlies [lmap item $registers { lindex $item 1 }]
  puts $report ""
  puts $report "clock $name: [llength $registers] registers, [llength $memories] memory clock pins"
  puts $report [format "  %-24s %8s %8s %8s %8s %8s" "insertion delay (ns)" earliest minimum mean maximum skew]
  foreach {label values early_values} [list registers $lates $earlies \
      "registers and memories" [concat $lates [lmap pin $memories { late $pin }]] \
      [concat $earlies [lmap pin $memories { early $pin }]]] {
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    puts $report [format "  %-24s %8.3f %8.3f %8.3f %8.3f %8.3f" $label [tcl::mathfunc::min {*}$early_values] \
      $minimum [mean $values] $maximum [expr {$maximum - $minimum}]]
  }

  # tree targets
  set skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
  set skew_max [dict get $clock_skew_max $mode]
  if {$skew > $skew_max} { lappend failures [format "%s register skew %.3f ns, over %.2f" $name $skew $skew_max] }
  set insertion [tcl::mathfunc::max {*}$lates {*}[lmap pin $memories { late $pin }]]
  if {$insertion > $clock_insertion_max} {
    lappend failures [format "%s insertion delay %.3f ns, over %.2f" $name $insertion $clock_insertion_max]
  }

  # each memory against the flip-flops that capture its reads
  if {[llength $memories]} {
    puts $report [format "  %-60s %8s %8s %8s" memory arrival capture offset]
  }
  foreach pin $memories {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set captures {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst || [[$load getInst] findITerm CLK] eq "NULL"} continue
        lappend captures [late [sta::find_pin "[[$load getInst] getName]/CLK"]]
      }
    }
    if {[llength $captures]} {
      set capture [format %8.3f [mean $captures]]
      set offset [format %8.3f [expr {[late $pin] - [mean $captures]}]]
      if {[late $pin] >= [mean $captures]} { lappend failures "[$inst getName] clocked after its read capture" }
    } else {
      set capture [format %8s -]
      set offset [format %8s -]
      lappend failures "[$inst getName] has no read capture"
    }
    puts $report [format "  %-60s %8.3f %s %s" [$inst getName] [late $pin] $capture $offset]
  }
}

# slew at every pin of the clock network, where the constraints set a limit
puts $report ""
if {![dict size $slew_limits]} {
  puts $report "no clock-path max transition in constraints/$mode.sdc"
} else {
  set checked 0
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $slew_limits $name]} {
        set value [dict get $slew_limits $name]
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    if {$limit eq ""} continue
    incr checked
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew $limit] }
  }
  puts $report "clock-path transition: $checked pins checked against [dict get $slew_limits], [llength $over] over"
  foreach item [lsort -real -decreasing -index 1 $over] {
    lassign $item pin slew limit
    puts $report [format "  %-70s %.3f > %s" $pin $slew $limit]
  }
  if {$checked == 0} { lappend failures "no clock-network pin reached by a limited clock" }
  if {[llength $over]} { lappend failures "[llength $over] clock-network pins over their transition limit" }
}

foreach failure $failures { puts $report "FAIL $failure" }
close $report
puts [exec cat $prefix.txt]
if {[llength $failures]} { error "clock report $mode $corner: [join $failures {; }]" }
