# ============================================================================
# bdp_chip_bist_115.sdc : memory BIST mode at the 115 MHz grade
# ============================================================================

source [file join [file dirname [info script]] bdp_chip_grade_115.sdc]
source [file join [file dirname [info script]] bdp_chip_bist.sdc]
