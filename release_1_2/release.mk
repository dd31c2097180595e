# ==============================================================================
# release.mk : release 1.2 builds, folders and settings
# ==============================================================================

# Read by the Makefile ahead of everything else when RELEASE is 1.2. The
# overrides keep release 1.0's assignments from taking effect, so the same
# rules build release 1.2 into build/r12 from the patched sources in
# build/eco/src, its own constraints and its own settings.

R12_OUT ?= build/r12

# ------------------------------------------------------------------------------
# Sources, constraints and synthesis
# ------------------------------------------------------------------------------

override CONFIG       := signoff/bdp_chip_r12.toml
override RTL           = $(sort $(wildcard build/eco/src/rtl/*.sv))
override SDC          := $(addprefix release_1_2/constraints/bdp_chip_, \
                           $(addsuffix .sdc,bist capture common func mission shift test))
override SYNTH_OUT    := $(R12_OUT)/synth
override SYNTH_SCRIPT := tools/synth_1_2.tcl
override SYNTH_SDC    := release_1_2/constraints/bdp_chip_func.sdc
override export NETLIST := $(R12_OUT)/synth/bdp_chip.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

override FLOW_OUT           := $(R12_OUT)/flow
override export RESULTS_DIR := $(R12_OUT)/flow
override FLOW_COMMON        := flow/common.tcl flow/config.mk release_1_2/config.mk
override STAGE_SCRIPTS      := release_1_2/flow
override export ROUTER_HOOK := tools/router_1_2.tcl
override export ECO_HOLD_HOOK := tools/eco_repair_1_2.tcl
override TOOL_FILES         := tools/tools.mk tools/router.tcl tools/router_1_2.tcl tools/release_1_2.mk

include tools/release_1_2.mk

include release_1_2/config.mk

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

R12_NAME        := bdp_chip-r12
R12_SIGNOFF_DIR := build/signoff/$(R12_NAME)

override EQUIV_OUT   := $(R12_OUT)/eqcheck
override CI_OUT      := $(R12_OUT)/ci
override CHECKS_OUT  := $(R12_OUT)/checks
override SIGNOFF_OUT := $(R12_OUT)/signoff_checks
override CHECK_ROOT  := build/eco/src/
override DESIGN_JSON := eco/design.json

override CLOCK_DB        := $(R12_OUT)/flow/12_eco.odb
override CLOCK_SPEF_slow := $(R12_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
override CLOCK_SPEF_fast := $(R12_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
override WINDOWS_SPEF_DIR := $(R12_SIGNOFF_DIR)/parasitics
override IR_DIR          := $(R12_SIGNOFF_DIR)/ir
override IR_OUT          := $(R12_OUT)/checks/ir
override IR_RELEASE      := build/eco/checks/ir/ir.rpt
override CELL_KINDS_OUT  := $(R12_OUT)/checks/cell_kinds.txt
override MACRO_WIRES_OUT := $(R12_OUT)/checks/macro_wires

# Every own check of the release on release 1.2's database, the planted macro
# faults and the core resets on routed delays as for release 1.1, and the
# drop against release 1.1's
override SIGNOFF_RELEASE_CHECKS = $(SIGNOFF_CHECKS) \
                                  $(addprefix check-sram-fault-rtl-,$(SRAM_FAULT_KINDS)) $(SRAM_FAULT_SDF) \
                                  check-reset-clock-sdf-slow check-reset-clock-sdf-fast \
                                  report-ir-change report-cells report-power
override POWER_DIR := $(R12_SIGNOFF_DIR)
override PARTS_OUT := $(R12_OUT)
