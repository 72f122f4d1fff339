source flow/open.tcl
read_db $build/scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
# carry the block's pins; TopMetal2 belongs to the chip.
# A Metal5 strap lying over a rail of its own net makes pdngen drop the rail's
# stacked vias, so the straps sit between rails: a pitch of 12 rows and an
# offset of 3 rows and 1.5 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -pitch 45.36 -offset 12.84
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The memories' VDD!, VDDARRAY! and VSS! run upright on Metal4, so horizontal
# Metal5 straps cross them.
define_pdn_grid -name memories -macro -cells $macro_names -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -pitch 25.2 -offset 6.3
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net whole
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $loose]} { error "[llength $loose] unconnected supply pins, first [lrange $loose 0 4]" }
# cells are checked against the grid once they are placed
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} { error "$net grid is not connected" }
}

save_stage pdn
