# ==============================================================================
# router_1_2.tcl : release 1.2's options of the place-and-route tool
# ==============================================================================
#
# Sourced by flow/common.tcl in place of router.tcl when release 1.2 is built.

source [file join [file dirname [info script]] router.tcl]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# laypnr's timing-driven placement repairs slew and capacitance on a rough
# placement (overflow 0.3 and 0.18) and keeps those buffers; with
# -keep_resize_below_overflow 0 it leaves the netlist to the repair after it
proc place_global {args} {
  global_placement {*}$args -random_seed $::env(OR_SEED) \
    -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)
}

# ------------------------------------------------------------------------------
# Hold repair after the clock tree
# ------------------------------------------------------------------------------

# -hold_missed_only mends the ends that miss the margin and pads no other,
# as in the last layout stage of release 1.1 (eco_hold.tcl)
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
