# ==============================================================================
# picture.tcl : layout picture of one stage's DEF
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_views
read_def $::env(PICTURE_DEF)

# Once cells are placed the grid would hide them
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    incr placed
  }
}
set supplies [expr {$placed == 0 ? "true" : "false"}]

# The view is the die: by default it spans every instance, unplaced ones too,
# and then nothing is written.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 2.0 \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Blockages/Placement true} \
  $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
  puts "FLOW-ERROR no picture was written to $::env(PICTURE_PNG)"
  exit 1
}
