# Reset distribution, built after global placement.
#
# Timing-driven global placement buffers the synchronized core reset like any
# other high-fanout net, and left it as a chain of up to fourteen
# sg13g2_buf_1, several driving near their 300 fF limit. Recovery at the
# 4,715 reset pins then missed 8.0 ns by 0.80 ns in sign-off, and so did the
# reset term of a clock-gate enable. Each reset net with at least
# $reset_tree_min_sinks loads therefore loses those buffers and is driven
# again through a tree of its own: the loads are split by position into
# groups of at most $reset_tree_fanout (recursive bisection across the longer
# side), each group gets a buffer at its centre, and the buffers' inputs are
# grouped the same way, level by level, until the root drives at most
# $reset_tree_fanout of them. Levels take the cells in $reset_tree_cells,
# leaves first; the last one serves every higher level.

proc reset_tree_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# root net of a reset pin's net, through buffers
proc reset_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![reset_tree_is_buffer $inst]} { return $net }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { error "buffer [$inst getName] has no input" }
  }
}

# buffers below a root net, leaves first
proc reset_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![reset_tree_is_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { set found [concat $found [reset_tree_buffers $output]] }
    lappend found $inst
  }
  return $found
}

proc reset_tree_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# pins split into $count groups of near-equal size by position; each item is
# {iterm x y name}, and names break ties so that the split repeats exactly
proc reset_tree_split {items count} {
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $items]]
  set low [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low / $count))}]
  concat [reset_tree_split [lrange $sorted 0 $cut-1] $low] \
    [reset_tree_split [lrange $sorted $cut end] [expr {$count - $low}]]
}

proc reset_tree_build {root tag {kept {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_name [$root getName]

  # the placer's buffers go, and the root drives every load again
  set removed 0
  foreach inst [reset_tree_buffers $root] {
    if {$inst in $kept} continue
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $root
    }
    if {[llength [$output getBTerms]] > 0} { error "reset buffer [$inst getName] drives a port" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }

  set items {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $kept} continue
    lappend items [list $iterm {*}[reset_tree_point $iterm] [$iterm getName]]
  }
  set sinks [llength $items]
  set level 0
  set made {}
  set room [expr {$::reset_tree_fanout - [llength $kept]}]
  while {[llength $items] > $room} {
    set cell [lindex $::reset_tree_cells [expr {min($level, [llength $::reset_tree_cells] - 1)}]]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set count [expr {([llength $items] + $::reset_tree_fanout - 1) / $::reset_tree_fanout}]
    set next {}
    set index 0
    foreach group [reset_tree_split $items $count] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set suffix "${tag}_${level}_${index}"
      set inst [odb::dbInst_create $block $master "reset_tree_buffer_$suffix"]
      set net [odb::dbNet_create $block "reset_tree_net_$suffix"]
      [$inst findITerm A] connect $root
      [$inst findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      # origin at the centre, less half the cell
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y "reset_tree_buffer_$suffix"]
      incr index
    }
    lappend made [llength $next]
    set items $next
    incr level
  }
  puts "reset tree $root_name: $sinks loads, [llength $kept] kept on the root, $removed placement buffers removed, [join $made { + }] buffers over $level levels"
}

proc reset_tree_roots {} {
  set counts {}
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set root [reset_tree_root [$pin getNet]]
    if {[$root getSigType] in {POWER GROUND}} continue
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict incr counts [$root getName]
    dict set roots [$root getName] $root
  }
  set large {}
  dict for {name count} $counts {
    if {$count >= $::reset_tree_min_sinks} { lappend large [dict get $roots $name] }
  }
  return $large
}

set reset_roots [reset_tree_roots]
if {![llength $reset_roots]} { error "no reset net with $reset_tree_min_sinks or more reset pins" }
set tag 0
foreach root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reset_roots] {
  reset_tree_build $root $tag
  incr tag
  # Where an inverter drives the reset pins' root, its input net also carries
  # the reset into logic (the clock-gate enables' reset terms), buffered by
  # the placer the same way. Its loads get a tree too, the inverter kept on
  # the net itself.
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} continue
  set inverter [$driver getInst]
  if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} continue
  set input [[$inverter findITerm A] getNet]
  if {$input eq "NULL"} continue
  if {[reset_tree_root $input] ne $input} {
    puts "reset tree: [$input getName] reaches [$inverter getName] through buffers, left as placed"
    continue
  }
  reset_tree_build $input $tag [list $inverter]
  incr tag
}
