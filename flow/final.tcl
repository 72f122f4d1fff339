source flow/open.tcl
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "postroute"}]
read_db $build/$routed_stage.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Plain fill only: the decap cells break the kit's M1.b.
filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage final

# views
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# The LEF paths are absolute, because KLayout counts relative ones from the
# DEF's folder and otherwise drops the vias with only a warning.
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach name $macro_names { lappend gds_files $sram_dir/gds/$name.gds }
set script [open $build/final_gds.py w]
puts $script [string map [list \
    @LEFS@ [join [concat $tech_lef $cell_lef $macro_lefs] "\", \""] \
    @MAP@ $klayout_tech/sg13g2.map @DEF@ [file normalize $build/final.def] \
    @GDS_FILES@ [join $gds_files "\", \""] @DESIGN@ $design \
    @GDS@ [file normalize $build/final.gds] @LYP@ $klayout_tech/sg13g2.lyp \
    @PNG@ [file normalize $build/final.png]] {
import re
import sys

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = ["@LEFS@"]
options.lefdef_config.map_file = "@MAP@"
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read("@DEF@", options)
top = layout.cell("@DESIGN@")

# the cells' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in ["@GDS_FILES@"]:
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell("@DESIGN@").copy_tree(top)
# The kit's memory layouts hold a few empty cells of their own.
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and not re.match(r"RM_IHPSG13_1P_BITKIT_16x2_", cell.name)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != "@DESIGN@" and cell.parent_cells() == 0]
if empty or orphans:
    print("empty cells:", empty, "orphan cells:", orphans)
    sys.exit(1)
stream.write("@GDS@")

view = pya.LayoutView()
view.load_layout("@GDS@", True)
view.load_layer_props("@LYP@")
view.max_hier()
view.zoom_fit()
view.save_image("@PNG@", 1400, 410)
}]
close $script
exec klayout -zz -r $build/final_gds.py >@ stdout 2>@ stderr
foreach file [list $build/final.gds $build/final.png] {
  if {![file exists $file]} { error "$file was not written" }
}

# timing on extracted parasitics
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef

# reports from the SPEF as written
read_spef $build/final.spef
utl::redirectFileBegin $build/final_report.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $build/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 >> $build/final_paths.txt

# figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area [expr {[rsz::design_area] * 1e12}]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} { incr fill_count }
}
set figures [open $build/final_figures.txt a]
puts $figures "die_um [ord::dbu_to_microns [[$block getDieArea] dx]]x[ord::dbu_to_microns [[$block getDieArea] dy]]"
puts $figures "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "area_um2 [format %.0f $area]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
puts $figures "fill_cells $fill_count"
close $figures
