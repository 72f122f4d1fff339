source flow/config.tcl
set_thread_count $threads

# libraries at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}

# Any warning while reading constraints (an object that matches nothing) stops
# the run.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc } message]
  set log [utl::teeStringEnd]
  if {$failed} { error "$sdc: $message" }
  if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $log line]} { error "$sdc: $line" }
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
}
