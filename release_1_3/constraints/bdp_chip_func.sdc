# ============================================================================
# bdp_chip_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Functional clocks through the test clock muxes and reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their enables, scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]
# No BIST in functional mode
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] bdp_chip_mission.sdc]
