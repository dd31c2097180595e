# ==============================================================================
# layout.mk : release 1.3 sources, synthesis and layout
# ==============================================================================

# Read by release 1.3's release.mk and by the releases built on release
# 1.3's routed layout. The overrides keep release 1.0's assignments from
# taking effect, so the same rules build release 1.3 into build/r13 from the
# patched sources in build/eco/src, its own constraints and its own settings.

R13_OUT ?= build/r13

# ------------------------------------------------------------------------------
# Sources, constraints and synthesis
# ------------------------------------------------------------------------------

override CONFIG       := signoff/bdp_chip_125_r13.toml
override RTL           = $(sort $(wildcard build/eco/src/rtl/*.sv))
override SDC          := $(sort $(wildcard release_1_3/constraints/*.sdc))
override SYNTH_OUT    := $(R13_OUT)/synth
override SYNTH_SCRIPT := tools/synth_1_2.tcl
override SYNTH_SDC    := release_1_3/constraints/bdp_chip_func_125.sdc
override export NETLIST := $(R13_OUT)/synth/bdp_chip.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

override FLOW_OUT           := $(R13_OUT)/flow
override export RESULTS_DIR := $(R13_OUT)/flow
override FLOW_COMMON        := flow/common.tcl flow/config.mk release_1_3/config.mk
override STAGE_SCRIPTS      := release_1_3/flow
override export ROUTER_HOOK := tools/router_1_2.tcl
override export ECO_HOLD_HOOK := tools/eco_repair_1_3.tcl
override TOOL_FILES         := tools/tools.mk tools/router.tcl tools/router_1_2.tcl tools/release_1_3.mk tools/rc_1_3.tcl

# The last stage reads the routed design's parasitics as sign-off extracts
# them
override FLOW_EXTRA_eco = $(ECO_INPUTS)/antenna.rpt $(ECO_INPUTS)/keepouts.txt $(ECO_HOLD_HOOK) \
                          $(ECO_INPUTS)/final.spef
override export ECO_SPEF = $(ECO_INPUTS)/final.spef

include tools/release_1_3.mk

include release_1_3/config.mk
