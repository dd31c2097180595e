# ============================================================================
# bdp_chip_capture.sdc : scan capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Core clock into every domain, resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their data inputs, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# No BIST during scan
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] bdp_chip_test.sdc]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The tester drives the reset pins like its other inputs, and with the
# synchronizers bypassed they are timed as recovery and removal.
set reset_inputs [get_ports {rst_core_n rst_rx_n rst_ring_n}]

set_input_delay -clock core_clk -max 10.0 $reset_inputs
set_input_delay -clock core_clk -min 5.0  $reset_inputs
