read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach macro $::env(DEMOD_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(DEMOD_DEF)

# PICTURE
# Cells, macros, pins and the TopMetal1 straps, without the routing layers below.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.8 $::env(DEMOD_PICTURE)
