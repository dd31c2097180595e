# ==============================================================================
# eco_hold.tcl : hold repair of the last layout stage (flow/eco.tcl)
# ==============================================================================
#
# Sourced by flow/eco.tcl once the parasitics as sign-off reads them are in.
# -hold_missed_only is laypnr's: it mends the ends that miss the margin and
# pads no other. Without it, the repair also padded the ends near the margin:
# 293 buffers and 39 resized cells in place of 7 buffers, and sign-off's setup
# slack fell from +0.553 to +0.385 ns on the core reset tree (trials on the
# layout of run R05).

repair_timing -hold -hold_margin $::env(ECO_SIGNOFF_HOLD_MARGIN) -hold_missed_only
