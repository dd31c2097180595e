# ==============================================================================
# setup.tcl : views, netlist and constraints of every mode
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
set_dont_use [env_list DONT_USE_CELLS]

save_stage 1_setup
