set block [ord::get_db_block]

proc scan_cells {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend cells $inst
    set ::timing_cell([$inst getName]) $cell
  }
  return $cells
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A synchronizer's first stage is a flip-flop whose data comes from a tie, an
# asynchronous pin or a register of the other clock. It must not end a chain,
# where its output would also drive scan_out.
proc first_stage {inst other} {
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

# Flip-flops are ordered by placement: the domain is cut into vertical slices
# of equal count, one a chain, and each slice is walked in rows of alternating
# direction.
proc order_chains {cells chains} {
  set sorted [lsort -real -index 1 [lmap inst $cells { list $inst {*}[location $inst] }]]
  set size [expr {int(ceil([llength $sorted] / double($chains)))}]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set walk {}
    foreach entry $slice {
      lassign $entry inst x y
      set row [expr {int($y / 20.0)}]
      lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set walk [lsort -integer -index 2 [lsort -real -index 1 $walk]]
    lappend result [lmap entry $walk { lindex $entry 0 }]
  }
  return $result
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain index other} {
  set block [ord::get_db_block]

  # end on a flip-flop that is no first stage
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [first_stage [lindex $chain $last] $other]} { incr last -1 }
  if {$last < 0} { error "chain $index has only synchronizer first stages" }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set input [$block findBTerm "scan_in\[$index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  foreach inst $chain {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [net_of $inst Q]
  }

  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  return [llength $chain]
}

set core_cells [scan_cells clk_core]
set slow_cells [scan_cells clk_slow]
set core_names [dict create {*}[concat {*}[lmap inst $core_cells { list [$inst getName] 1 }]]]
set slow_names [dict create {*}[concat {*}[lmap inst $slow_cells { list [$inst getName] 1 }]]]

set all 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr all }
}
if {$all != [llength $core_cells] + [llength $slow_cells]} {
  error "[expr {$all - [llength $core_cells] - [llength $slow_cells]}] scan flip-flops belong to neither clock"
}

set index 0
foreach chain [order_chains $core_cells $core_chains] {
  puts "scan chain $index (clk_core): [stitch $chain $index $slow_names] flip-flops"
  incr index
}
foreach chain [order_chains $slow_cells $slow_chains] {
  puts "scan chain $index (clk_slow): [stitch $chain $index $core_names] flip-flops"
  incr index
}
