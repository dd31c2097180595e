# ==============================================================================
# route.tcl : detailed routing and antenna repair
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 9_groute

foreach mode $::loaded_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------

set_routing_capacity
global_route -guide_file [result_path 10_route.guide]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set drc_report [result_path 10_route_drc.rpt]
route_detailed \
  -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -or_seed $::env(OR_SEED) \
  -verbose 1

set violations [router_violations [result_path 10_route_check_drc.rpt]]
set antennas [check_antennas -report_file [result_path 10_route_antenna.rpt]]
puts "detailed route: $violations violations, $antennas antenna violations"

# The router cures antennas only once the route closes; a route left with a
# few markers gets diodes and is routed again from where it stands
for {set call 1} {$call <= $::env(DROUTE_EXTRA_CALLS) && $violations + $antennas > 0} {incr call} {
  if {$antennas > 0} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    connect_supplies
  }
  route_detailed \
    -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -or_seed $::env(OR_SEED) \
    -verbose 1
  set violations [router_violations [result_path 10_route_check_drc.rpt]]
  set antennas [check_antennas -report_file [result_path 10_route_antenna.rpt]]
  puts "detailed route, call [expr {$call + 1}]: $violations violations, $antennas antenna violations"
}

set report [open [result_path 10_route_summary.rpt] w]
puts $report "router violations  $violations"
puts $report "antenna violations $antennas"
close $report

save_stage 10_route 1
