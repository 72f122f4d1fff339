source flow/config.tcl
read_db $build/place.odb

# a tenth of the core in added buffers, which the utilization check must reject
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set target [expr {0.1 * [$core dx] * double([$core dy])}]
set cell [expr {[$master getWidth] * double([$master getHeight])}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set count 0} {$count * $cell < $target} {incr count} {
  set inst [odb::dbInst_create $block $master overfill$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

file mkdir $build/cases
write_db $build/cases/overfilled_core.odb
