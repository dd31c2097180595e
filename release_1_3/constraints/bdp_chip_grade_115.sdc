# ============================================================================
# bdp_chip_grade_115.sdc : core period of the 115 MHz grade
# ============================================================================

set core_period 8.695

# The status pins settle within 12 ns of the core edge at which they change
# and keep their old value for 3.3 ns, the widest window that the chip bench
# can sample at this period
set status_output_delay -3.305
