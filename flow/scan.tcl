source flow/open.tcl
read_db $build/floorplan.odb
read_constraints constraints/func.sdc

# On IHP scan_replace crashes once the power grid exists, so the flip-flops
# are swapped here and stitched after global placement.
scan_replace

set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $pin connect $enable
  incr count
}
puts "scan flip-flops: $count"
if {$count == 0} { error "no scan flip-flops" }

save_stage scan
