# rnc_top layout picture, drawn from a saved stage's DEF
source [file join [file dirname [info script]] rnc_top.settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_lef $phy_lef
read_def $::env(IMAGE_DEF)

# Cells, macros and fences only, since the supply straps would hide the spine. The image needs an
# area: without one the offscreen view has no size and nothing is written.
gui::set_display_controls "Layers/*" visible false

# A routed stage shows its signal wires, without fillers and supply straps
if {[info exists ::env(IMAGE_ROUTES)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 800 $::env(IMAGE_FILE)
exit
