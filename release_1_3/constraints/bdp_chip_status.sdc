# ============================================================================
# bdp_chip_status.sdc : status and observation pins
# ============================================================================

# The host reads these levels through synchronizers of its own, so each must
# only settle within a period and 3.3 ns of the core clock edge at which it
# changed. The output pad alone takes about 4 ns into 5 pF after 3 ns of clock
# insertion, so a one-period budget can't be met. The old value stays for
# 3.3 ns after the edge, and the grade file sets both delays.
set status_outputs [get_ports {status[*] obs[*] bist_done bist_fail}]

set_output_delay -clock core_clk -max $status_output_delay $status_outputs
set_output_delay -clock core_clk -min $status_output_delay $status_outputs
