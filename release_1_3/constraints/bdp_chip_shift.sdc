# ============================================================================
# bdp_chip_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Core clock into every domain, resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift, clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# No BIST during scan
set_case_analysis 0 [get_ports bist_en]

# A reset would clear the chains, so the tester holds every reset pin high
set_case_analysis 1 [get_ports rst_core_n]
# Receive reset held high while shifting
set_case_analysis 1 [get_ports rst_rx_n]
# Ring reset held high while shifting
set_case_analysis 1 [get_ports rst_ring_n]

source [file join [file dirname [info script]] bdp_chip_test.sdc]
