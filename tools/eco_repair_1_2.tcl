# ==============================================================================
# eco_repair_1_2.tcl : setup, recovery and hold repair of release 1.2's last stage
# ==============================================================================
#
# Sourced by flow/eco.tcl once the parasitics as sign-off reads them are in.
# The routed repair before this stage aims at 0 ns on the nominal
# extraction, so setup is repaired first to the release's margin on
# sign-off's reading, by sizing and buffering alone. The slack above that
# margin is then given back for area and power, and hold is mended last as
# in release 1.1 (eco_hold.tcl).

repair_timing -setup -setup_margin $::env(ECO_SIGNOFF_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -recover_power 100 -setup_margin $::env(ECO_SIGNOFF_SETUP_MARGIN)
source [file join [file dirname [info script]] eco_hold.tcl]

# Receive bus hold at the slow corner. The bus is sampled with 1.0 ns of
# minimum input delay and over 3 ns of setup slack. This stage reads the
# receive clock's tree at the slow corner earlier than sign-off does, and
# the bus's hold 0.11 ns higher (run R11's trials), so every end of a path
# from ECO_INPUT_HOLD_PORTS that this stage reads under ECO_INPUT_HOLD_MARGIN
# at the slow corner gets a delay cell ahead of it.
set input_scene [lindex $::env(SETUP_MODES) 0]_slow
set input_ends {}
foreach end [find_timing_paths -from [get_ports $::env(ECO_INPUT_HOLD_PORTS)] -path_delay min \
               -scenes [list $input_scene] -group_path_count 10000 -endpoint_path_count 1 \
               -slack_max $::env(ECO_INPUT_HOLD_MARGIN)] {
  set pin [get_property $end endpoint]
  if {[lsearch -exact [lmap known $input_ends {get_full_name $known}] [get_full_name $pin]] < 0} {
    lappend input_ends $pin
  }
}
foreach pin $input_ends {
  insert_buffer -buffer_cell $::env(ECO_INPUT_HOLD_CELL) -load_pins [list $pin] -buffer_name eco_input_hold
}
puts "eco: [llength $input_ends] receive bus ends under $::env(ECO_INPUT_HOLD_MARGIN) ns of hold at $input_scene, a $::env(ECO_INPUT_HOLD_CELL) ahead of each"
