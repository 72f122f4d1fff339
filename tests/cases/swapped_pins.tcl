source flow/config.tcl
read_db $build/place.odb

# ingress_data[0] and [1] traded, which the pin check must reject
set block [ord::get_db_block]
set names {ingress_data[0] ingress_data[1]}
set centres {}
foreach name $names {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach name $names centre [lreverse $centres] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location $centre -pin_size {0.2 1.0}
}

file mkdir $build/cases
write_db $build/cases/swapped_pins.odb
