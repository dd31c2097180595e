# ==============================================================================
# extract.tcl : routed parasitics as sign-off extracts them
# ==============================================================================

# OpenROAD's extraction of the routed DEF, with the kit's rules and via
# resistances, for the last stage. The extraction of the place-and-route
# tool reads other wire values and gave release 1.2's last stage its
# offsets from sign-off.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
