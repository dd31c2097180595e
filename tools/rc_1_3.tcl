# ==============================================================================
# rc_1_3.tcl : wire and via values of release 1.3's stages
# ==============================================================================
#
# The platform's setRC.tcl gives every via a tenth of the resistance of the
# kit's technology LEF (2 ohms for 20), and the database keeps those values,
# so laypnr extracted the routed design with them. Sign-off sets the LEF's
# values again before it extracts, and read the receive bus's hold 0.08 ns
# lower and core setup 0.07 ns lower than the flow on release 1.2's layout
# (run R12's analysis). Placement estimates went by the platform's wire
# values alone and read the core clock's sinks 0.29 ns later on average than
# sign-off, spread by 0.10 ns. With the extraction rules and the LEF's via
# values they read them as the nominal extraction does, within 1 ps on
# average and spread by 0.04 ns, and 0.09 ns earlier than sign-off's slow
# corner, which takes 1.12 times the capacitance.

source $::env(PLATFORM_DIR)/setRC.tcl

foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}

# laypnr's estimates foretell extraction from the rules read here; -flow
# keeps them in force when the platform's file is sourced again
if {[info commands set_extraction_rules_file] ne ""} {
  set_extraction_rules_file $::env(RCX_RULES) -flow
}
