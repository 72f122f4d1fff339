set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# find the memories
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
proc memories_under {unit count} {
  set found [lsort -dictionary [lsearch -all -inline -glob $::macros "$unit.*u_macro"]]
  if {[llength $found] != $count} { error "expected $count memories under $unit, found: $found" }
  return $found
}
lassign [memories_under u_matrix_engine 4] coef0 coef1 coef2 coef3
lassign [memories_under u_compensator 2] hist_x hist_y
lassign [memories_under u_projection 2] proj_x proj_y
lassign [memories_under u_reference 1] golden
if {[llength $macros] != 9} { error "expected 9 memories, found [llength $macros]" }

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The memories' pins lie on their bottom edges. The north row stays upright
# and the south row and golden are mirrored, so every pin row faces the band.
# The rows are flush with the core's four edges and the channels take the
# remaining length.
proc place_row {names y orientation minimum_channel} {
  set widths 0.0
  foreach name $names { set widths [expr {$widths + [lindex [size_of $name] 0]}] }
  set channel [expr {$::core_right - $::core_left - $widths}]
  if {$channel < $minimum_channel} { error "channel of $channel um in row $names, less than $minimum_channel" }
  set x $::core_left
  foreach name $names {
    if {$name eq [lindex $names 2]} { set x [expr {$x + $channel}] }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + [lindex [size_of $name] 0]}]
  }
  return $channel
}

set north_height [lindex [size_of $coef0] 1]
set north_bottom [expr {$core_top - $north_height}]
set ingress_width [place_row [list $coef0 $coef1 $coef2 $coef3] $north_bottom R0 $ingress_channel]
set egress_width [place_row [list $hist_x $hist_y $proj_x $proj_y] $core_bottom MX $egress_channel]

set ingress_left [expr {$core_left + [lindex [size_of $coef0] 0] + [lindex [size_of $coef1] 0]}]
set ingress_centre [expr {$ingress_left + $ingress_width / 2}]
set egress_left [expr {$core_left + [lindex [size_of $hist_x] 0] + [lindex [size_of $hist_y] 0]}]
set egress_centre [expr {$egress_left + $egress_width / 2}]

lassign [size_of $golden] golden_width golden_height
set golden_x [expr {round(($ingress_centre - $golden_width / 2) / 0.005) * 0.005}]
set golden_y [expr {$north_bottom - $golden_drop - $golden_height}]
place_macro -macro_name $golden -location [list $golden_x $golden_y] -orientation MX -exact

# halos
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name $name -halo [list $macro_halo $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer would fill the channels between the memories with logic, which
# crowds the routes at their mouths. Soft blockages keep them to buffers.
set south_top [expr {$core_bottom + [lindex [size_of $hist_x] 1]}]
foreach {x0 y0 x1 y1} [list \
    $ingress_left $north_bottom [expr {$ingress_left + $ingress_width}] $core_top \
    $egress_left $core_bottom [expr {$egress_left + $egress_width}] $south_top] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
