# ============================================================================
# bdp_chip_bist_125.sdc : memory BIST mode at the 125 MHz grade
# ============================================================================

source [file join [file dirname [info script]] bdp_chip_grade_125.sdc]
source [file join [file dirname [info script]] bdp_chip_bist.sdc]
