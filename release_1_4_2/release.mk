# ==============================================================================
# release.mk : release 1.4.2 builds, folders and settings
# ==============================================================================

# Read by the Makefile ahead of everything else when RELEASE is 1.4.2.
# Release 1.4.2 is release 1.4.1's routed layout with the core ring's east
# and west sides on TopMetal2, a change of the supply wiring alone. Releases
# 1.3, 1.4 and 1.4.1 must be built first (make r142-ring builds them); the
# ring stage and every check work in build/r142.

include release_1_3/layout.mk
include release_1_4/spares.mk
include release_1_4_1/eco.mk
include release_1_4_2/ring.mk

# Cells are sorted by kind against the synthesis of release 1.4.1's RTL
override CELL_KINDS_NETLIST := build/eco141/synth/bdp_chip.v

LAYOUT_OUT        := $(R142_OUT)
LAYOUT_LAST       := $(R142_LAST)
LAYOUT_NAME_125   := bdp_chip_125-r142
LAYOUT_CONFIG_125 := signoff/bdp_chip_125_r142.toml
LAYOUT_DESIGN_125 := release_1_4_1/design_125.json
LAYOUT_NAME_115   := bdp_chip-r142
LAYOUT_CONFIG_115 := signoff/bdp_chip_r142.toml
LAYOUT_DESIGN_115 := release_1_4_1/design.json
LAYOUT_CHECK_ROOT := build/eco141/src/

# The routed target check holds the ring's sides to TopMetal2
override RING_CHECK := 1

# As in release 1.4.1, the twelve pins change at a core reset only at the
# core edge after it
override RESET_CLOCK_WINDOWS_slow :=
override RESET_CLOCK_WINDOWS_fast :=

LAYOUT_OWN_CHECKS_125 := check-reset-pins check-ring-before check-gds-layers
LAYOUT_OWN_CHECKS_115 := check-reset-pins

include release_1_4/checks.mk

# Against release 1.4.1's GDS every metal and via layer may change, since
# the rail pieces that lose their feed go with their stacks; the base
# layers, their labels and every library cell must be the same
GDS_BEFORE        := $(R141_FLOW)/bdp_chip.gds
GDS_AFTER         := $(R142_FLOW)/bdp_chip.gds
GDS_LAYERS_OUT    := $(CHECKS_OUT)/gds_layers
GDS_LAYERS_ALLOW  := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# Sign-off proves the layout against the synthesis of release 1.4.1's RTL
signoff-layout: build/eco141/synth/bdp_chip.v
