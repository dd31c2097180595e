# ==============================================================================
# config.mk : release 1.4 spare-cell settings
# ==============================================================================

# ==============================================================================
# Spare groups
# ==============================================================================

# One group for each square of about SPARE_PITCH um over the core, in fill
# space nearest the square's centre and within SPARE_GROUP_SPAN um of its
# flop. The mix follows release 1.1's ECO cells by kind (specification 22.1).
export SPARE_PITCH      = 200
export SPARE_GROUP_SPAN = 20
export SPARE_GROUP      = sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_and2_1 sg13g2_or2_1 \
                          sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_buf_1 \
                          sg13g2_inv_1 sg13g2_inv_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo \
                          sg13g2_tiehi

# Routed wiring on Metal1 may run over fill; a group keeps this far from it,
# in um
export SPARE_WIRE_MARGIN = 0.48

# Gap in the Metal2 wiring over each pin of a group cell, in um, for the
# via that reaches it
export SPARE_PIN_ACCESS = 0.90

# Loads on each tie-low cell, one below the kit's fanout limit of 8
export SPARE_TIE_FANOUT = 7

# The group's cell whose input the tie-high cell drives
export SPARE_HIGH_LOAD = sg13g2_buf_1

# ==============================================================================
# Routing of the new nets
# ==============================================================================

# Every other wire is held; the new nets take Metal1 to Metal4
export HELD_LAYERS = Metal1-Metal4
