# ============================================================================
# bdp_chip_clocks.sdc : clocks at speed
# ============================================================================

set rx_period   10.0
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Output clock at the buffer after the framer's divider flop, since a clock on
# the flop's own output stops the tree builder
create_generated_clock -name out_clk_div -divide_by 2 \
    -source [get_ports core_clk] [get_pins u_core/u_out_clk_buf/u_cell/X]

# Forwarded clock at its pin, against which the frame outputs are timed
create_generated_clock -name out_clk -combinational \
    -source [get_pins u_core/u_out_clk_buf/u_cell/X] [get_ports out_clk]
