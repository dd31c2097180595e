# ============================================================================
# bdp_chip_mission.sdc : clocks and interfaces at speed
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 8.695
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

source [file join $constraints_dir bdp_chip_common.sdc]

# ----------------------------------------------------------------------------
# Receive bus
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Output bus
# ----------------------------------------------------------------------------

# The data change at the core edge at which out_clk falls, so setup is timed
# over one core period to the next rising edge of out_clk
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

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_cs_n ring_sdi}]

set_input_delay  -clock ring_clk -max 20.0 $ring_inputs
set_input_delay  -clock ring_clk -min 0.0  $ring_inputs
set_output_delay -clock ring_clk -max 38.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_sdo]

# ----------------------------------------------------------------------------
# Status and observation
# ----------------------------------------------------------------------------

# The host reads these levels through synchronizers of its own, so each must
# only settle within 12 ns of the core clock edge at which it changed. The
# output pad alone takes about 4 ns into 5 pF after 3 ns of clock insertion,
# so a one-period budget can't be met; the negative delay gives 12 ns.
set status_outputs [get_ports {status[*] obs[*] bist_done bist_fail}]

set_output_delay -clock core_clk -max -3.305 $status_outputs
# The old value stays for 3.3 ns after the edge, so the window between the
# two delays is as wide as it can be
set_output_delay -clock core_clk -min -3.305 $status_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Each reset pin enters a two-flop synchronizer on its own clock. Its delay is
# bounded to one period of that clock, and it has no hold check. The input
# delay of 0 names the capturing clock, so the synchronizer's first stage is
# a constrained endpoint; the maximum delay below replaces its setup check.
set_input_delay 0.0 -clock core_clk [get_ports {rst_core_n bist_en}]
set_input_delay 0.0 -clock rx_clk   [get_ports rst_rx_n]
set_input_delay 0.0 -clock ring_clk [get_ports rst_ring_n]

# Core reset pin, bounded to one core_clk period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# Core reset pin, no hold check into its synchronizer
set_false_path -hold -from [get_ports rst_core_n]

# Receive reset pin, bounded to one rx_clk period
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_rx_n]
# Receive reset pin, no hold check into its synchronizer
set_false_path -hold -from [get_ports rst_rx_n]

# Ring reset pin, bounded to one ring_clk period
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
# Ring reset pin, no hold check into its synchronizer
set_false_path -hold -from [get_ports rst_ring_n]

# The BIST enable changes only in BIST mode, where it enters a two-flop
# synchronizer on the core clock. It is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports bist_en]
# BIST enable, no hold check into its synchronizer
set_false_path -hold -from [get_ports bist_en]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Into the core: the FIFO write pointer (Gray), flush request and overflow
# toggle pass two-flop synchronizers, and the FIFO words are read only behind
# the synchronized pointer. One core period keeps every bit of a pointer and
# every word ahead of the synchronizer's two edges.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks rx_clk] -to [get_clocks core_clk]
# FIFO into the core, no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Into the receive side: the FIFO read pointer (Gray) and the flush level pass
# two-flop synchronizers. Bounded to one core period like the other direction.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks core_clk] -to [get_clocks rx_clk]
# FIFO into the receive side, no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Ring into the core: the request passes a two-flop synchronizer, and its
# address and data stay still while it is high. One core period keeps them
# ahead of the synchronized request.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring requests, no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core into the ring: the acknowledge, status and BIST pass bits pass two-flop
# synchronizers, and the read data stay still while the acknowledge is high.
# Bounded to one core period, well inside a ring period.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Acknowledge and status, no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
