# ============================================================================
# bdp_chip_mission.sdc : clocks and interfaces at speed
# ============================================================================

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir bdp_chip_clocks.sdc]
source [file join $constraints_dir bdp_chip_common.sdc]
source [file join $constraints_dir bdp_chip_receive.sdc]
source [file join $constraints_dir bdp_chip_output.sdc]
source [file join $constraints_dir bdp_chip_ring.sdc]
source [file join $constraints_dir bdp_chip_status.sdc]
source [file join $constraints_dir bdp_chip_async.sdc]
