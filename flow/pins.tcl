# Pins keep the positions committed in doc/pin_order, which the neighbouring
# blocks are built against. A committed position that no longer lies over its
# channel (north and south) or on its edge (east and west) stops the run,
# because moving a pin changes the interface.
set pin_length 1.0
set pin_order_dir doc/pin_order

proc read_pin_order {side} {
  set file [open $::pin_order_dir/$side.txt]
  set rows {}
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4} { error "$::pin_order_dir/$side.txt: cannot read \"$line\"" }
    lappend rows $line
  }
  close $file
  if {![llength $rows]} { error "$::pin_order_dir/$side.txt lists no pin" }
  return $rows
}

# span along each edge that a pin may take
set spans [dict create \
  north [list $ingress_left [expr {$ingress_left + $ingress_width}] "the ingress channel"] \
  south [list $egress_left [expr {$egress_left + $egress_width}] "the egress channel"] \
  east [list 0.0 $die_height "the east edge"] \
  west [list 0.0 $die_height "the west edge"]]

set placed {}
set outside {}
foreach side {north south east west} {
  lassign [dict get $spans $side] low high where
  foreach row [read_pin_order $side] {
    lassign $row name layer centre width
    if {[$block findBTerm $name] eq "NULL"} { error "$::pin_order_dir/$side.txt: no port $name" }
    if {[dict exists $placed $name]} { error "$name is committed twice" }
    dict set placed $name [list $side $centre]
    if {$centre - $width / 2 < $low || $centre + $width / 2 > $high} {
      lappend outside [format "  %-16s %-5s at %9.3f um, outside %s (%.3f to %.3f um)" \
        $name $side $centre $where $low $high]
      continue
    }
    if {$side in {north south}} {
      set location [list $centre [expr {$side eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]]
      set size [list $width $pin_length]
    } else {
      set location [list [expr {$side eq "east" ? $die_width - $pin_length / 2 : $pin_length / 2}] $centre]
      set size [list $pin_length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}
if {[llength $outside]} {
  error "[llength $outside] committed pin positions do not fit a die of $die_width x $die_height um:\n[join $outside \n]"
}

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$term getName]]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a committed position: $unplaced" }

# place_pin snaps to the tracks, so a committed centre off the grid would move.
set moved {}
dict for {name item} $placed {
  lassign $item side centre
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {$side in {north south}} {
    set actual [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
  } else {
    set actual [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
  }
  if {abs($actual - $centre) > 0.0005} { lappend moved "$name at $actual um, committed $centre um" }
}
if {[llength $moved]} { error "pins off their committed centres:\n[join $moved \n]" }
