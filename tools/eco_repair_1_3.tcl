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

# The recovery leaves the forwarded data's drivers as they are. Their slack
# at 125 MHz is the 115 MHz grade's less 0.695 ns, and on attempt A of run
# R12 the recovery sized the inverters from the framer to the out_data pads
# down to inv_2 and inv_4, which took the output bus's setup at 115 MHz from
# about +1.4 to +0.92 ns, under release 1.2's bound of 1.159 ns.
set forwarded_drivers {}
foreach net [forwarded_data_nets] {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && ![[$pin getInst] isDoNotTouch]} {
      lappend forwarded_drivers [$pin getInst]
    }
  }
}
foreach inst $forwarded_drivers {
  $inst setDoNotTouch 1
}
repair_timing -recover_power 100 -setup_margin $::env(ECO_SIGNOFF_SETUP_MARGIN)
foreach inst $forwarded_drivers {
  $inst setDoNotTouch 0
}
puts "eco: [llength $forwarded_drivers] forwarded data drivers kept out of the power recovery"

source [file join [file dirname [info script]] eco_hold.tcl]
