# ============================================================================
# bdp_chip_async.sdc : resets, BIST enable and clock-domain crossings
# ============================================================================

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
