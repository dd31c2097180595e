# ==============================================================================
# release.mk : release 1.4.1 builds, folders and settings
# ==============================================================================

# Read by the Makefile ahead of everything else when RELEASE is 1.4.1.
# Release 1.4.1 is a metal-only ECO on release 1.4's routed layout, with
# release 1.4.1's own RTL and bench. Release 1.3's layout must be built
# first (make r13-gds); release 1.4's spare stage, the ECO stage and every
# check work in build/r14 and build/r141.

include release_1_3/layout.mk
include release_1_4/spares.mk
include release_1_4_1/eco.mk

# Cells are sorted by kind against the synthesis of release 1.4.1's RTL
override CELL_KINDS_NETLIST := build/eco141/synth/bdp_chip.v

LAYOUT_OUT        := $(R141_OUT)
LAYOUT_LAST       := $(R141_LAST)
LAYOUT_NAME_125   := bdp_chip_125-r141
LAYOUT_CONFIG_125 := signoff/bdp_chip_125_r141.toml
LAYOUT_DESIGN_125 := release_1_4_1/design_125.json
LAYOUT_NAME_115   := bdp_chip-r141
LAYOUT_CONFIG_115 := signoff/bdp_chip_r141.toml
LAYOUT_DESIGN_115 := release_1_4_1/design.json
LAYOUT_CHECK_ROOT := build/eco141/src/

# The twelve pins change at a core reset only at the core edge after it, so
# the reset runs with routed delays keep no window of their own for a reset
override RESET_CLOCK_WINDOWS_slow :=
override RESET_CLOCK_WINDOWS_fast :=

LAYOUT_OWN_CHECKS_125 := check-reset-pins check-reset-pins-bad eco-metal-drc check-gds-layers check-gds-layers-bad
LAYOUT_OWN_CHECKS_115 := check-reset-pins check-reset-pins-bad

include release_1_4/checks.mk

# Release 1.4's sign-off at the same grade is the layout whose pins still
# clear through the registers' reset pins
RESET_PINS_BAD_DIR = build/signoff/$(subst r141,r14,$(LAYOUT_NAME))

# The ECO's GDS against release 1.4's, layer by layer, and the planted faults
# on release 1.4.1's GDS
GDS_BEFORE         := $(R14_FLOW)/bdp_chip.gds
GDS_AFTER          := $(R141_FLOW)/bdp_chip.gds
GDS_LAYERS_OUT     := $(CHECKS_OUT)/gds_layers
GDS_LAYERS_BAD_GDS := $(R141_FLOW)/bdp_chip.gds

# Sign-off proves the layout against the synthesis of release 1.4.1's RTL
signoff-layout: build/eco141/synth/bdp_chip.v
