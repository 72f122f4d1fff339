source flow/config.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]

define_corners slow
foreach lib [corner_libs slow] { read_liberty -corner slow $lib }
read_db $odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]

set failures 0
proc verdict {name problems detail} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
  } else {
    puts "PASS $name: $detail"
  }
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc rect {shape} {
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}
proc box {object} { rect [$object getBBox] }

set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [$inst getName]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The target holds on the placed database; the routed figure is only recorded.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set problems {}
if {$stage eq "placed" && abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend problems [format "%.1f%% of the core, target %.1f%% within %.1f" $utilization $utilization_target $utilization_tolerance]
} elseif {$stage ni {placed routed}} {
  lappend problems "unknown stage $stage"
}
verdict utilization $problems [format "%s, %.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $stage $utilization $cell_area $macro_area $core_area]

# macros: rows, orientation, channels
proc under {unit} { lsort -dictionary [lsearch -all -inline -glob $::macros "$unit.*u_macro"] }
set coef [under u_matrix_engine]
set hist [under u_compensator]
set proj [under u_projection]
set golden [under u_reference]
set problems {}
foreach {group count} [list coef 4 hist 2 proj 2 golden 1] {
  if {[llength [set $group]] != $count} { lappend problems "$group: [llength [set $group]] memories, expected $count" }
}
if {[llength $macros] != 9} { lappend problems "[llength $macros] memories, expected 9" }
set tolerance 0.01
proc check_row {names orientation edge minimum} {
  set problems {}
  set previous ""
  set gaps {}
  foreach name $names {
    set inst [$::block findInst $name]
    lassign [box $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne $orientation} { lappend problems "$name is [$inst getOrient], expected $orientation" }
    if {$edge eq "top" && abs($y1 - $::core_top) > $::tolerance} { lappend problems "$name top at $y1, core top at $::core_top" }
    if {$edge eq "bottom" && abs($y0 - $::core_bottom) > $::tolerance} { lappend problems "$name bottom at $y0, core bottom at $::core_bottom" }
    if {$previous ne ""} { lappend gaps [expr {$x0 - $previous}] }
    set previous $x1
  }
  if {[llength $gaps] == 3} {
    lassign $gaps first channel last
    if {$channel < $minimum} { lappend problems "channel of $channel um, less than $minimum" }
    if {$first < -$::tolerance || $last < -$::tolerance} { lappend problems "memories overlap: gaps $gaps" }
  }
  return [list $problems [lindex $gaps 1]]
}
if {![llength $problems]} {
  lassign [check_row $coef R0 top $ingress_channel] north ingress_width
  lassign [check_row [concat $hist $proj] MX bottom $egress_channel] south egress_width
  set problems [concat $north $south]
  lassign [box [$block findInst [lindex $coef 1]]] - north_bottom ingress_left
  set ingress_right [lindex [box [$block findInst [lindex $coef 2]]] 0]
  set inst [$block findInst $golden]
  lassign [box $inst] x0 y0 x1 y1
  if {[$inst getOrient] ne "MX"} { lappend problems "$golden is [$inst getOrient], expected MX" }
  set centre [expr {($x0 + $x1) / 2}]
  if {$centre < $ingress_left || $centre > $ingress_right} { lappend problems "$golden centred at $centre, outside the ingress channel $ingress_left to $ingress_right" }
  if {$north_bottom - $y1 < $golden_drop - $tolerance} { lappend problems "$golden [expr {$north_bottom - $y1}] um below the north row, less than $golden_drop" }
  foreach name $macros {
    lassign [box [$block findInst $name]] x0 y0 x1 y1
    if {$x0 < $core_left - $tolerance || $x1 > $core_right + $tolerance || $y0 < $core_bottom - $tolerance || $y1 > $core_top + $tolerance} {
      lappend problems "$name lies outside the core"
    }
    foreach value [list $x0 $y0] {
      if {abs($value / 0.005 - round($value / 0.005)) > 1e-6} { lappend problems "$name is off the manufacturing grid" }
    }
  }
}
verdict macros $problems [format "north R0 with an ingress channel of %.2f um, south MX with an egress channel of %.2f um, golden MX" \
  [expr {[info exists ingress_width] ? $ingress_width : 0}] [expr {[info exists egress_width] ? $egress_width : 0}]]

# keep-outs: no cell inside a memory's halo, no row under a memory
set problems {}
set keepouts {}
foreach name $macros {
  lassign [box [$block findInst $name]] x0 y0 x1 y1
  lappend keepouts [list $name [expr {$x0 - $macro_halo + $tolerance}] [expr {$y0 - $macro_halo + $tolerance}] \
    [expr {$x1 + $macro_halo - $tolerance}] [expr {$y1 + $macro_halo - $tolerance}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout name k0 k1 k2 k3
    if {$x1 > $k0 && $x0 < $k2 && $y1 > $k1 && $y0 < $k3} { lappend problems "[$inst getName] within $macro_halo um of $name" }
  }
}
foreach row [$block getRows] {
  lassign [box $row] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout name k0 k1 k2 k3
    if {$x1 > $k0 && $x0 < $k2 && $y1 > $k1 && $y0 < $k3} { lappend problems "row [$row getName] runs into the halo of $name" }
  }
}
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 2} { lappend problems "$soft soft blockages, expected one in each channel" }
verdict keepouts $problems "no cell or row within $macro_halo um of a memory, $soft channel blockages"

# pins: side, order and layer
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set sides [list \
  north [concat [bus ingress_data 64] ingress_valid ingress_ready] \
  south [concat [bus fast_data 32] fast_valid fast_ready] \
  east [concat [bus slow_data 32] slow_valid slow_ready] \
  west [concat clk_core clk_slow clk_scan rst_core_n rst_slow_n test_mode scan_en [bus scan_in 9] [bus scan_out 9]]]
set problems {}
set listed {}
lassign $die_box die_left die_bottom die_right die_top
foreach {side pins} $sides {
  set previous -1e9
  foreach pin $pins {
    lappend listed $pin
    set term [$block findBTerm $pin]
    if {$term eq "NULL"} { lappend problems "$pin is missing"; continue }
    set shapes [$term getBPins]
    if {![llength $shapes]} { lappend problems "$pin has no shape"; continue }
    set shape [lindex [[lindex $shapes 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [rect $shape] x0 y0 x1 y1
    switch $side {
      north { set ok [expr {abs($y1 - $die_top) < $tolerance}]; set position [expr {($x0 + $x1) / 2}]; set want $pin_layer_vertical }
      south { set ok [expr {abs($y0 - $die_bottom) < $tolerance}]; set position [expr {($x0 + $x1) / 2}]; set want $pin_layer_vertical }
      east { set ok [expr {abs($x1 - $die_right) < $tolerance}]; set position [expr {($y0 + $y1) / 2}]; set want $pin_layer_horizontal }
      west { set ok [expr {abs($x0 - $die_left) < $tolerance}]; set position [expr {($y0 + $y1) / 2}]; set want $pin_layer_horizontal }
    }
    if {!$ok} { lappend problems "$pin is not on the $side edge" }
    if {$layer ne $want} { lappend problems "$pin is on $layer, expected $want" }
    if {$position <= $previous} { lappend problems "$pin is out of bus-bit order on the $side edge" }
    if {$side eq "north" && [info exists ingress_left] && ($position < $ingress_left || $position > $ingress_right)} {
      lappend problems "$pin lies outside the ingress channel"
    }
    if {$side eq "south" && [llength $hist] == 2 && [llength $proj] == 2} {
      set egress_left [lindex [box [$block findInst [lindex $hist 1]]] 2]
      set egress_right [lindex [box [$block findInst [lindex $proj 0]]] 0]
      if {$position < $egress_left || $position > $egress_right} { lappend problems "$pin lies outside the egress channel" }
    }
    set previous $position
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $listed} { lappend problems "[$term getName] has no side" }
}
verdict pins $problems "[llength $listed] pins on their sides in bus-bit order"

# scan chains
proc domain_of {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set names $name 1
    set ::timing_cell($name) $cell
  }
  return $names
}
set domains [dict create clk_core [domain_of clk_core] clk_slow [domain_of clk_slow]]
proc first_stage {inst other} {
  if {![info exists ::timing_cell([$inst getName])]} { return 0 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 1 }
  foreach pin [get_pins -of_objects $::timing_cell([$inst getName])] {
    if {[get_property $pin lib_pin_name] eq "D"} { set data $pin }
  }
  foreach start [get_fanin -to $data -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] in {rst_core_n rst_slow_n}} { return 1 }
      continue
    }
    if {[dict exists $other [[sta::sta_to_db_inst [$start instance]] getName]]} { return 1 }
  }
  return 0
}
# The chain nets may pass through repair buffers and, once hold is repaired,
# delay cells: the sinks of a net are the pins and ports reached through them.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}
}
proc sinks {net} {
  set pins {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [sinks [$output getNet]] more_pins more_ports
          lappend pins {*}$more_pins
          lappend ports {*}$more_ports
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return [list $pins $ports]
}
set problems {}
set chained {}
set lengths {}
set chains [expr {$core_chains + $slow_chains}]
for {set index 0} {$index < $chains} {incr index} {
  set clock [expr {$index < $core_chains ? "clk_core" : "clk_slow"}]
  set other [dict get $domains [expr {$clock eq "clk_core" ? "clk_slow" : "clk_core"}]]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} { lappend problems "chain $index has no scan ports"; continue }
  set net [$input getNet]
  set length 0
  set last ""
  set reached 0
  while {$net ne "NULL"} {
    lassign [sinks $net] pins ports
    if {$output in $ports} { set reached 1; break }
    set next ""
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst]; break }
    }
    if {$next eq ""} break
    if {[dict exists $chained [$next getName]]} { lappend problems "[$next getName] is in two chains"; break }
    dict set chained [$next getName] $index
    if {![dict exists [dict get $domains $clock] [$next getName]]} { lappend problems "chain $index ($clock) holds [$next getName] of another clock" }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$reached || $last eq ""} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  } elseif {[first_stage $last $other]} {
    lappend problems "chain $index ends on [$last getName], a synchronizer's first stage"
  }
  lappend lengths $length
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} { incr loose }
}
if {$loose} { lappend problems "$loose scan flip-flops in no chain" }
verdict scan $problems "$chains chains, $core_chains in clk_core and $slow_chains in clk_slow, lengths $lengths"

# routing layers: signals on Metal1 to Metal5, supplies up to TopMetal1, nothing on TopMetal2
set problems {}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set routed 0
foreach setting [list $signal_layers $route_layers] {
  lassign [split $setting -] low high
  foreach layer [list $low $high] { if {$layer ni $allowed} { lappend problems "flow setting $setting reaches $layer" } }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { lappend problems "supply pin [$term getName] on $layer" }
      } elseif {$layer ni $allowed} { lappend problems "pin [$term getName] on $layer" }
    }
  }
}
foreach net [$block getNets] {
  set special [$net isSpecial]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} { lappend problems "[$net getName] has a shape on TopMetal2" }
    }
  }
  if {!$special && [$net getWire] ne "NULL"} { incr routed }
}
# The layers of routed signal wires are judged by sign-off's routing check.
if {$routed && $stage eq "placed"} { lappend problems "$routed signal nets are routed on a placed database" }
verdict layers $problems "signals on $route_layers, supply pins on TopMetal1, nothing on TopMetal2"

if {$failures} {
  puts "check_floorplan: $failures checks failed on $odb"
  exit 1
}
puts "check_floorplan: all checks passed on $odb"
