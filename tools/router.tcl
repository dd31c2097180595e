# ==============================================================================
# router.tcl : layout steps with the place-and-route tool's own options
# ==============================================================================
#
# Sourced by flow/common.tcl. The layout scripts call these procs where a step
# needs a command or an option that OpenROAD does not have.

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc place_global {args} {
  global_placement {*}$args -random_seed $::env(OR_SEED)
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Without a skew bound the tree builder spends skew on timing
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW)
}

proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The time limit stops a route that does not converge; what is left is
# reported and judged at sign-off
proc route_detailed {args} {
  detailed_route {*}$args -droute_time_limit $::env(DROUTE_TIME_LIMIT)
}

proc check_routes {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# ------------------------------------------------------------------------------
# Timing repair on the routed design
# ------------------------------------------------------------------------------

# Each round extracts, repairs timing, routes the changed nets again and is
# taken back if it ends worse. Design repair is left out, because inside this
# command it stops with an internal error on this chip (bdp_chip build tools, section 5).
proc repair_routed {hold_margin rules} {
  repair_routed_timing \
    -rounds $::env(ECO_ROUNDS) \
    -setup_margin 0 \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $::env(DROUTE_TIME_LIMIT)] \
    -skip_design
}
