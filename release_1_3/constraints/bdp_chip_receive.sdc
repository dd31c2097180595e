# ============================================================================
# bdp_chip_receive.sdc : receive bus
# ============================================================================

set rx_inputs [get_ports {rx_valid rx_data[*]}]

set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# The scan chains enter at rx_data[7:0] on the SCD pins of their first flops,
# which lie anywhere in the core and on other clocks. In these modes scan_en
# is held at 0, so those flops take D and the scan data carry nothing; the
# bound of two core periods only keeps these crossings bounded. It names the
# receive clock, not the ports, which stay synchronous inputs.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
  set_max_delay -ignore_clock_latency [expr {2 * $core_period}] \
      -from [get_clocks rx_clk] -to $scan_data_pins
}
