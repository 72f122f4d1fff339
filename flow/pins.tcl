proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set north [concat [bus ingress_data 64] ingress_valid ingress_ready]
set south [concat [bus fast_data 32] fast_valid fast_ready]
set east [concat [bus slow_data 32] slow_valid slow_ready]
set west [concat clk_core clk_slow clk_scan rst_core_n rst_slow_n test_mode scan_en [bus scan_in 9] [bus scan_out 9]]

# Pins sit on every fourth or fifth track, centred on their channel or on the
# band, west to east and south to north in bus-bit order.
set pin_length 1.0
set band_centre [expr {($south_top + $north_bottom) / 2}]

proc place_side {pins side centre} {
  set track [expr {$side in {north south} ? 0.48 : 0.42}]
  set pitch [expr {$side in {north south} ? 4 * $track : 5 * $track}]
  set first [expr {$centre - ([llength $pins] - 1) * $pitch / 2}]
  set first [expr {round($first / $track) * $track}]
  foreach pin $pins {
    if {$side in {north south}} {
      set layer $::pin_layer_vertical
      set size [list 0.2 $::pin_length]
      set location [list $first [expr {$side eq "north" ? $::die_height - $::pin_length / 2 : $::pin_length / 2}]]
    } else {
      set layer $::pin_layer_horizontal
      set size [list $::pin_length 0.2]
      set location [list [expr {$side eq "east" ? $::die_width - $::pin_length / 2 : $::pin_length / 2}] $first]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set first [expr {$first + $pitch}]
  }
}

place_side $north north $ingress_centre
place_side $south south $egress_centre
place_side $east east $band_centre
place_side $west west $band_centre

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getName] ni [concat $north $south $east $west]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a side: $unplaced" }
