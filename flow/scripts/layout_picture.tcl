# ==============================================================================
# layout_picture.tcl : small PNG of a placed or routed database
# ==============================================================================
read_db $::env(PICTURE_DB)
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
gui::set_display_controls "Blockages/*" visible true

# A routed picture shows the signal and clock wires (PICTURE_NETS=true).
set nets [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : "false"}]
gui::set_display_controls "Nets/Signal" visible $nets
gui::set_display_controls "Nets/Clock" visible $nets
gui::set_display_controls "Misc/Instances/*" visible true

# At the cluster's scale single cells are below a pixel, so its picture shows
# the placement density instead.
gui::set_display_controls "Heat Maps/Placement Density" visible $::env(PICTURE_DENSITY)

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
