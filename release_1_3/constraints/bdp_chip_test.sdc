# ============================================================================
# bdp_chip_test.sdc : clocks and tester interface of scan
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set test_period 40.0

# The test clock muxes take the receive and ring domains from this clock
create_clock -name core_clk -period $test_period [get_ports core_clk]

source [file join $constraints_dir bdp_chip_common.sdc]

# ----------------------------------------------------------------------------
# Tester
# ----------------------------------------------------------------------------

# The tester changes its inputs 5 to 10 ns after the core clock edge at the
# pins and strobes the outputs 10 ns before the next edge. The divided clock
# on out_clk is strobed like the data.
set tester_inputs  [get_ports {rx_valid rx_data[*] ring_cs_n ring_sdi}]
set tester_outputs [get_ports {out_clk out_valid out_last out_data[*] ring_sdo
                                status[*] obs[*] bist_done bist_fail}]

set_input_delay  -clock core_clk -max 10.0 $tester_inputs
set_input_delay  -clock core_clk -min 5.0  $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs
