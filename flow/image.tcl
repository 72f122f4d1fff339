source flow/config.tcl
read_db $build/place.odb
write_def $build/place.def

# OpenROAD's own save_image needs a display, so KLayout draws the DEF.
set script [open $build/image.py w]
puts $script [string map [list @LEFS@ [join [concat $tech_lef $cell_lef $macro_lefs] "\", \""] \
  @DEF@ [file normalize $build/place.def] @PNG@ [file normalize $build/place.png]] {
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = ["@LEFS@"]
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout("@DEF@", options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image("@PNG@", 1400, 410)
}]
close $script
exec klayout -zz -r $build/image.py
if {![file exists $build/place.png]} { error "no image written" }
