# ==============================================================================
# picture.tcl : PNG of one stage's DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach file [concat $::env(IO_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Blockages/Placement" visible true

# The image is drawn over the die alone. Without -area the view takes the
# bounding box of every instance, unplaced ones too, and nothing is written.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
  puts "picture.tcl: no image was written to $::env(PICTURE_PNG)"
  exit 1
}
