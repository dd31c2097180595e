# ============================================================================
# bdp_chip_bist.sdc : memory BIST mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Functional clocks through the test clock muxes and reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their enables, scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

# The BIST enable stays free here, since its rise and fall start and end the
# test. It is bounded as an asynchronous input with the mission constraints.
source [file join [file dirname [info script]] bdp_chip_mission.sdc]
