# ============================================================================
# bdp_chip_func_125.sdc : functional mode at the 125 MHz grade
# ============================================================================

source [file join [file dirname [info script]] bdp_chip_grade_125.sdc]
source [file join [file dirname [info script]] bdp_chip_func.sdc]
