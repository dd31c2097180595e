# ============================================================================
# bdp_chip_ring.sdc : register ring
# ============================================================================

set ring_inputs [get_ports {ring_cs_n ring_sdi}]

set_input_delay  -clock ring_clk -max 20.0 $ring_inputs
set_input_delay  -clock ring_clk -min 0.0  $ring_inputs
set_output_delay -clock ring_clk -max 38.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_sdo]
