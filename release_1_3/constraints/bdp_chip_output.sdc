# ============================================================================
# bdp_chip_output.sdc : output bus to out_clk
# ============================================================================

# The data change at the core edge at which out_clk falls, and setup is timed
# over one core period to the next rising edge of out_clk. The 7.0 ns at the
# pin leave one core period less 7.0 ns for the skew between the pads.
set frame_outputs [get_ports {out_valid out_last out_data[*]}]

set_output_delay -clock out_clk -max 7.0 $frame_outputs
set_output_delay -clock out_clk -min 0.0 $frame_outputs

# Framer output registers
set frame_registers [get_cells {u_core/u_framer/out_valid* u_core/u_framer/out_last*
                                u_core/u_framer/out_data*}]

# The framer's output registers load only at core edges at which out_clk
# falls, which the chip bench asserts at the pins. Hold is therefore checked
# at the out_clk rise one core period before the launch, not at the rise of
# the launch edge itself, at which the registers never change.
set_multicycle_path -hold 1 -start -from $frame_registers -to $frame_outputs
