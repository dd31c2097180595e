# ============================================================================
# bdp_chip_common.sdc : uncertainty, derates and board of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty and on-chip variation
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

# Every input, the clocks included, gets the board's 1.0 ns edge (10 to 90%)
# at its bond pad, so that a clock and its data see the same pad delay
set_input_transition 1.0 [all_inputs]

# A 16 mA pad drives a board trace and one receiver, taken as 5 pF. That is
# over the pad's Liberty limit, which lies below any board load.
set_load 5.0  [get_ports {out_clk out_valid out_last out_data[*]}]
set_load 5.0  [get_ports {status[*] obs[*] bist_done bist_fail}]
set_load 10.0 [get_ports ring_sdo]

# The kit's Liberty sets a fanout limit of 8 at every corner, which sign-off
# applies to every net, clocks included
set_max_fanout 8 [current_design]
