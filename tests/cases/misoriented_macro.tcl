source flow/config.tcl
read_db $build/place.odb

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
}
set coef0 [lindex [lsort -dictionary [lsearch -all -inline -glob $names u_matrix_engine.*u_macro]] 0]
# coef0 mirrored, which the floorplan check must reject
set inst [$block findInst $coef0]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM

file mkdir $build/cases
write_db $build/cases/misoriented_macro.odb
