# ==============================================================================
# release.mk : release 1.4.3 builds, folders and settings
# ==============================================================================

# Read by the Makefile ahead of everything else when RELEASE is 1.4.3.
# Release 1.4.3 is a metal-only ECO on release 1.4.2's routed layout, with
# release 1.4.3's own RTL and bench. Releases 1.3 to 1.4.2 must be built
# first (make r143-eco-bist-end builds them); the ECO stage and every check
# work in build/r143.

include release_1_3/layout.mk
include release_1_4/spares.mk
include release_1_4_1/eco.mk
include release_1_4_2/ring.mk
include release_1_4_3/eco.mk

# Cells are sorted by kind against the synthesis of release 1.4.3's RTL
override CELL_KINDS_NETLIST := build/eco143/synth/bdp_chip.v

LAYOUT_OUT        := $(R143_OUT)
LAYOUT_LAST       := $(R143_LAST)
LAYOUT_NAME_125   := bdp_chip_125-r143
LAYOUT_CONFIG_125 := signoff/bdp_chip_125_r143.toml
LAYOUT_DESIGN_125 := release_1_4_3/design_125.json
LAYOUT_NAME_115   := bdp_chip-r143
LAYOUT_CONFIG_115 := signoff/bdp_chip_r143.toml
LAYOUT_DESIGN_115 := release_1_4_3/design.json
LAYOUT_CHECK_ROOT := build/eco143/src/

# The routed target check holds the ring's sides to TopMetal2
override RING_CHECK := 1

# As in release 1.4.1, the twelve pins change at a core reset only at the
# core edge after it
override RESET_CLOCK_WINDOWS_slow :=
override RESET_CLOCK_WINDOWS_fast :=

LAYOUT_OWN_CHECKS_125 := check-reset-pins eco-bist-end-bad eco-bist-end-drc check-gds-layers check-gds-layers-bad
LAYOUT_OWN_CHECKS_115 := check-reset-pins

include release_1_4/checks.mk

# Against release 1.4.2's GDS only the signal wiring layers may change
GDS_BEFORE         := $(R142_FLOW)/bdp_chip.gds
GDS_AFTER          := $(R143_FLOW)/bdp_chip.gds
GDS_LAYERS_OUT     := $(CHECKS_OUT)/gds_layers
GDS_LAYERS_BAD_GDS := $(R143_FLOW)/bdp_chip.gds

# Sign-off proves the layout against the synthesis of release 1.4.3's RTL.
# The netlist is made ahead of the two grades, which would otherwise both
# synthesize it into one folder at once.
signoff-layout: build/eco143/synth/bdp_chip.v
signoff-grades: build/eco143/synth/bdp_chip.v
