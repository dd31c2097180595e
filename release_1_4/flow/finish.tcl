# ==============================================================================
# finish.tcl : database and netlist of a spliced routed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach file [concat $::env(IO_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(FINISH_DEF)

# The DEF holds no dont_touch, so the spare cells and their nets get it
# again, which keeps later repair and removal off them
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match $::env(FINISH_KEEP) [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match $::env(FINISH_KEEP) [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "finish: $kept cells kept from repair"

# No cell may overlap another or leave its site
check_placement -verbose

write_db $::env(FINISH_DB)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINISH_NETLIST)
