# ==============================================================================
# release.mk : release 1.3 builds, folders and settings
# ==============================================================================

# Read by the Makefile ahead of everything else when RELEASE is 1.3. The
# layout comes from layout.mk; this file adds the grades, the checks and the
# sign-off of both grades.

include release_1_3/layout.mk

# ------------------------------------------------------------------------------
# Grades
# ------------------------------------------------------------------------------

# One layout is signed off at both grades. GRADE picks the configuration,
# the design file, the func and bist constraints and the folders of the
# checks; the layout stages read the 125 MHz constraints either way.
GRADE ?= 125

ifeq ($(GRADE),125)
R13_NAME          := bdp_chip_125-r13
override CONFIG   := signoff/bdp_chip_125_r13.toml
override DESIGN_JSON := release_1_3/design_125.json
GRADE_OUT         := $(R13_OUT)
GRADE_PERIOD      := 8.0
GRADE_RESET_NS    := 120

# The status pins settle within 11.3 ns, and the slow window keeps the
# bench's sample at 11.65 ns, 0.35 ns from either end (specification 21.2)
override BIST_SDF_WINDOWS_slow := +output_window_ns=4.0:11.3 +ring_window_ns=0.0:12.0
override POWER_MACRO_MW        := 7.89
else ifeq ($(GRADE),115)
R13_NAME          := bdp_chip-r13
override CONFIG   := signoff/bdp_chip_r13.toml
override DESIGN_JSON := eco/design.json
GRADE_OUT         := $(R13_OUT)/grade_115
GRADE_PERIOD      := 8.695
GRADE_RESET_NS    := 130
override export SDC_func := release_1_3/constraints/bdp_chip_func_115.sdc
override export SDC_bist := release_1_3/constraints/bdp_chip_bist_115.sdc
# The BIST runs with delays write views of their own, so the views' folder
# must stay open to the command line
VIEWS_OUT                := $(GRADE_OUT)/views
else
$(error GRADE is 125 or 115, not $(GRADE))
endif

# The core resets hold the flops for 15 core cycles in the timing checks
override RESET_CLOCK_RESET_NS := $(GRADE_RESET_NS)
override OUTPUT_PHASE_RUN     := +test=ping +seed=1 +period_ns=$(GRADE_PERIOD)

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

R13_SIGNOFF_DIR := build/signoff/$(R13_NAME)

override EQUIV_OUT   := $(R13_OUT)/eqcheck
override CI_OUT      := $(R13_OUT)/ci
override CHECKS_OUT  := $(GRADE_OUT)/checks
override SIGNOFF_OUT := $(GRADE_OUT)/signoff_checks
override CHECK_ROOT  := build/eco/src/

override CLOCK_DB         := $(R13_OUT)/flow/12_eco.odb
override CLOCK_SPEF_slow  := $(R13_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
override CLOCK_SPEF_fast  := $(R13_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
override WINDOWS_SPEF_DIR := $(R13_SIGNOFF_DIR)/parasitics
override WINDOWS_OUT      := $(GRADE_OUT)/checks/windows
override IR_DIR           := $(R13_SIGNOFF_DIR)/ir
override IR_OUT           := $(GRADE_OUT)/checks/ir
override IR_RELEASE       := runs/r11_ir_release_1_2.rpt
override CELL_KINDS_OUT   := $(GRADE_OUT)/checks/cell_kinds.txt
override MACRO_WIRES_OUT  := $(GRADE_OUT)/checks/macro_wires
override POWER_DIR        := $(R13_SIGNOFF_DIR)
override PARTS_OUT        := $(R13_OUT)

# At 115 MHz the drop stays within release 1.1's, rail by rail, as the slow
# corner gives it (run R15)
ifeq ($(GRADE),115)
override IR_RAIL_LIMITS := --rail-limit VDD:1.055 --rail-limit VSS:0.880
endif

# Own checks whose result follows the period run at both grades, the others
# at 125 MHz alone
R13_PERIOD_CHECKS  = check-output-phase check-output-phase-bad \
                     check-bist-sdf-slow check-bist-sdf-fast check-bist-sdf-bad-slow check-bist-sdf-bad-fast \
                     check-bist-sdf-bridge-bad-slow check-bist-sdf-bridge-bad-fast check-bist-sdf-timing-bad \
                     $(SRAM_FAULT_SDF) check-reset-clock-sdf-slow check-reset-clock-sdf-fast \
                     check-ir check-ir-bad report-ir-change report-windows report-power

ifeq ($(GRADE),125)
override SIGNOFF_RELEASE_CHECKS = $(SIGNOFF_CHECKS) \
                                  $(addprefix check-sram-fault-rtl-,$(SRAM_FAULT_KINDS)) $(SRAM_FAULT_SDF) \
                                  check-reset-clock-sdf-slow check-reset-clock-sdf-fast \
                                  report-ir-change report-cells report-power report-budgets
else
override SIGNOFF_RELEASE_CHECKS = $(R13_PERIOD_CHECKS)
endif

# ------------------------------------------------------------------------------
# Path groups and read budgets
# ------------------------------------------------------------------------------

# Setup by path group and each macro's worst reads on sign-off's database and
# slow parasitics, func and bist in sessions of their own
BUDGETS_OUT  = $(CHECKS_OUT)/budgets
BUDGETS_RUN  = BUDGET_DB=$(R13_SIGNOFF_DIR)/layout/final.odb \
               BUDGET_SPEF=$(R13_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
               BUDGET_LIBS='$(SLOW_LIB_FILES)' BUDGET_OUT=$(BUDGETS_OUT)

.PHONY: report-budgets
report-budgets:
	$(call check_inputs,$(R13_SIGNOFF_DIR)/layout/final.odb $(R13_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(BUDGETS_OUT)
	$(BUDGETS_RUN) BUDGET_MODE=func BUDGET_SDC=$(SDC_func) $(VIEWER) -log $(BUDGETS_OUT)/func.log \
	    release_1_3/flow/report_budgets.tcl > $(BUDGETS_OUT)/func.out 2>&1 || { tail -20 $(BUDGETS_OUT)/func.out; exit 1; }
	$(BUDGETS_RUN) BUDGET_MODE=bist BUDGET_SDC=$(SDC_bist) $(VIEWER) -log $(BUDGETS_OUT)/bist.log \
	    release_1_3/flow/report_budgets.tcl > $(BUDGETS_OUT)/bist.out 2>&1 || { tail -20 $(BUDGETS_OUT)/bist.out; exit 1; }
	cat $(BUDGETS_OUT)/groups_func.txt $(BUDGETS_OUT)/groups_bist.txt
	python3 scripts/read_budget.py $(BUDGETS_OUT)/read_paths_bist | tee $(BUDGETS_OUT)/read_budget.txt

# ------------------------------------------------------------------------------
# Sign-off at both grades
# ------------------------------------------------------------------------------

# The layout and its GDS once, then each grade's sign-off and checks side by
# side, each with the hand-off views of its constraints
.PHONY: signoff-grades
signoff-grades: $(FINAL_DB) gds
	@failed=0; \
	$(MAKE) --no-print-directory GRADE=115 signoff-release > $(R13_OUT)/signoff_115.log 2>&1 & slow_grade=$$!; \
	$(MAKE) --no-print-directory GRADE=125 signoff-release > $(R13_OUT)/signoff_125.log 2>&1 || failed=1; \
	wait $$slow_grade || failed=1; \
	cat $(R13_OUT)/signoff_checks/summary.txt $(R13_OUT)/grade_115/signoff_checks/summary.txt; \
	exit $$failed
