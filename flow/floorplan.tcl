source flow/open.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $build/synth.v
link_design $design
read_constraints constraints/func.sdc

# The speed map leaves chains of buffers; repair_design rebuilds what is needed.
remove_buffers

# one tie cell per load instead of synthesis' single one
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# The platform's tracks miss the cell grid, so every routing layer gets the
# site's 0.48 um and the row's 0.42 um pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

source flow/macros.tcl
source flow/pins.tcl

# Both clock multiplexers stand fixed in the row beside the clock pins, so
# that clk_scan reaches them together and each tree starts at the west edge.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set mux_row NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && $pin_y >= [$box yMin] && $pin_y < [$box yMax]} { set mux_row $row }
}
if {$mux_row eq "NULL"} { error "no row at the west edge beside clk_core" }
set x [[$mux_row getBBox] xMin]
foreach name $clock_muxes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst setOrient [$mux_row getOrient]
  $inst setLocation $x [[$mux_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

save_stage floorplan
