# ============================================================================
# bdp_chip_grade_125.sdc : core period of the 125 MHz grade
# ============================================================================

set core_period 8.0

# The status pins settle within 11.3 ns of the core edge at which they change
# and keep their old value for 3.3 ns. Both delays are -3.3 ns, since the
# chip bench samples them between the two.
set status_output_delay -3.3
