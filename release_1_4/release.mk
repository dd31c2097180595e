# ==============================================================================
# release.mk : release 1.4 builds, folders and settings
# ==============================================================================

# Read by the Makefile ahead of everything else when RELEASE is 1.4.
# Release 1.4 is release 1.3's routed layout with spare-cell groups in its
# fill space. Release 1.3's layout must be built first (make r13-gds); the
# spare stage and every check work in build/r14.

include release_1_3/layout.mk
include release_1_4/spares.mk

LAYOUT_OUT        := $(R14_OUT)
LAYOUT_LAST       := $(R14_LAST)
LAYOUT_NAME_125   := bdp_chip_125-r14
LAYOUT_CONFIG_125 := signoff/bdp_chip_125_r14.toml
LAYOUT_DESIGN_125 := release_1_3/design_125.json
LAYOUT_NAME_115   := bdp_chip-r14
LAYOUT_CONFIG_115 := signoff/bdp_chip_r14.toml
LAYOUT_DESIGN_115 := eco/design.json
LAYOUT_CHECK_ROOT := build/eco/src/

LAYOUT_OWN_CHECKS_125 :=
LAYOUT_OWN_CHECKS_115 :=

include release_1_4/checks.mk
