# ==============================================================================
# eco_repair_1_3.tcl : setup, recovery and hold repair of release 1.3's last stage
# ==============================================================================
#
# Sourced by release 1.3's eco.tcl once sign-off's parasitics are in. Setup
# is repaired to the release's margin by sizing and buffering alone, the
# slack above that margin is given back for area and power, and hold is
# mended last as in release 1.1 (eco_hold.tcl). Release 1.2's delay cells on
# the receive bus are gone: they made up for laypnr's extraction, which this
# stage no longer reads.

repair_timing -setup -setup_margin $::env(ECO_SIGNOFF_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -recover_power 100 -setup_margin $::env(ECO_SIGNOFF_SETUP_MARGIN)
source [file join [file dirname [info script]] eco_hold.tcl]
