source flow/config.tcl
set_thread_count $threads
read_db $build/final.odb
foreach lib [corner_libs slow] { read_liberty $lib }
read_spef $build/final.spef

# every twentieth routed signal net
set names {}
set index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  if {[incr index] % 20 == 0} { lappend names [$net getName] }
}

file mkdir $build/wire_capacitance
report_wire_length -net $names -detailed_route -verbose -file $build/wire_capacitance/lengths.txt
file delete $build/wire_capacitance/capacitance.txt
foreach name $names {
  report_net -digits 6 $name >> $build/wire_capacitance/capacitance.txt
}
