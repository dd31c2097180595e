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
