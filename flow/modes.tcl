source flow/open.tcl
read_db $build/place.odb
set mode $::env(MODE)
read_constraints constraints/$mode.sdc
set_wire_parasitics
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unchecked [string trim [utl::teeStringEnd]]
if {$unchecked ne ""} { error "$mode check_setup:\n$unchecked" }

utl::redirectFileBegin $build/mode_$mode.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3
utl::redirectFileEnd
