source flow/config.tcl
set_thread_count $threads
set corner $::env(CORNER)
set mode $::env(MODE)
lappend corners typ sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C

# One corner a session: with several loaded, a fast timing model takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
define_corners $corner
foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
file mkdir $build/views

# The model's arcs start at the ports, so the drivers that the constraints
# assume outside the block are taken out of them.
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  write_timing_model -library_name fofb_$corner -cell_name fofb $build/views/fofb_$corner.lib
}

if {$corner eq "slow"} {
  write_sdc -no_timestamp -digits 4 $build/views/fofb_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fofb.lef
  file copy -force $build/final.v $build/views/fofb.v
  file copy -force $build/final.spef $build/views/fofb.spef
  file copy -force $build/final.gds $build/views/fofb.gds
}
