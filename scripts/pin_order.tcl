set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/fofb"}]

read_db $build/final.odb
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set die [$block getDieArea]
set edges [dict create north {} south {} east {} west {}]
set tolerance 0.001

# signal pins by the edge they touch
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x0 [um [$shape xMin]]
      set y0 [um [$shape yMin]]
      set x1 [um [$shape xMax]]
      set y1 [um [$shape yMax]]
      if {abs($y1 - [um [$die yMax]]) < $tolerance} {
        set edge north
      } elseif {abs($y0 - [um [$die yMin]]) < $tolerance} {
        set edge south
      } elseif {abs($x1 - [um [$die xMax]]) < $tolerance} {
        set edge east
      } elseif {abs($x0 - [um [$die xMin]]) < $tolerance} {
        set edge west
      } else {
        error "[$term getName] does not touch the die edge"
      }
      if {$edge in {north south}} {
        set row [list [$term getName] $layer [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}]]
      } else {
        set row [list [$term getName] $layer [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}]]
      }
      dict lappend edges $edge $row
    }
  }
}

set folder $build/pin_order
file mkdir $folder
foreach edge {north south east west} {
  set file [open $folder/$edge.txt w]
  puts $file "# pin order, $edge edge, written by scripts/pin_order.tcl (make pin-orders)"
  puts $file "# port layer centre_um width_um"
  foreach row [lsort -real -index 2 [dict get $edges $edge]] {
    lassign $row name layer centre width
    puts $file [format "%s %s %.3f %.3f" $name $layer $centre $width]
  }
  close $file
  puts "$edge: [llength [dict get $edges $edge]] pins"
}
