# ==============================================================================
# checks.mk : grades, checks and sign-off of a release on release 1.3's base
# ==============================================================================

# Read by the release files of releases 1.4 and 1.4.1 after they set
# LAYOUT_OUT, LAYOUT_LAST, the configurations and names of both grades and
# their own checks. The layout's folder replaces release 1.3's, so every
# rule of the Makefile that reads the flow's folder reads this layout.

override FLOW_OUT           := $(LAYOUT_OUT)/flow
override export RESULTS_DIR := $(LAYOUT_OUT)/flow
override FLOW_LAST          := $(LAYOUT_LAST)
override PLACED_DB          := $(LAYOUT_LAST).odb
override PLACED_DEF         := $(LAYOUT_OUT)/flow/final.def
override ROUTED_DEF         := $(LAYOUT_OUT)/flow/final.def

# The routed layout keeps release 1.3's floorplan
override FLOW_FILE_floorplan := $(R13_OUT)/flow/2_floorplan

# ------------------------------------------------------------------------------
# Grades
# ------------------------------------------------------------------------------

GRADE ?= 125

ifeq ($(GRADE),125)
LAYOUT_NAME          := $(LAYOUT_NAME_125)
override CONFIG      := $(LAYOUT_CONFIG_125)
override DESIGN_JSON := $(LAYOUT_DESIGN_125)
GRADE_OUT            := $(LAYOUT_OUT)
GRADE_PERIOD         := 8.0
GRADE_RESET_NS       := 120
GRADE_SETTLE_NS      := 11.3
override POWER_MACRO_MW        := 6.40
# The reset runs hand the slow windows on with their own window added, which
# must reach the run
ifneq ($(origin BIST_SDF_WINDOWS_slow),command line)
override BIST_SDF_WINDOWS_slow := +output_window_ns=4.0:11.3 +ring_window_ns=0.0:12.0
endif
else ifeq ($(GRADE),115)
LAYOUT_NAME          := $(LAYOUT_NAME_115)
override CONFIG      := $(LAYOUT_CONFIG_115)
override DESIGN_JSON := $(LAYOUT_DESIGN_115)
GRADE_OUT            := $(LAYOUT_OUT)/grade_115
GRADE_PERIOD         := 8.695
GRADE_RESET_NS       := 130
GRADE_SETTLE_NS      := 12.0
override export SDC_func := release_1_3/constraints/bdp_chip_func_115.sdc
override export SDC_bist := release_1_3/constraints/bdp_chip_bist_115.sdc
override IR_RAIL_LIMITS  := --rail-limit VDD:1.055 --rail-limit VSS:0.880
else
$(error GRADE is 125 or 115, not $(GRADE))
endif

override RESET_CLOCK_RESET_NS := $(GRADE_RESET_NS)
override OUTPUT_PHASE_RUN     := +test=ping +seed=1 +period_ns=$(GRADE_PERIOD)

# ------------------------------------------------------------------------------
# Folders of the checks
# ------------------------------------------------------------------------------

LAYOUT_SIGNOFF_DIR := build/signoff/$(LAYOUT_NAME)

override EQUIV_OUT   := $(LAYOUT_OUT)/eqcheck
override CI_OUT      := $(GRADE_OUT)/checks/flow_check
override CHECKS_OUT  := $(GRADE_OUT)/checks
override SIGNOFF_OUT := $(GRADE_OUT)/signoff_checks
override CHECK_ROOT  := $(LAYOUT_CHECK_ROOT)

override SCAN_FLUSH_DB    := $(LAYOUT_LAST).odb
override BIST_NETLIST_DB  := $(LAYOUT_LAST).odb
override CLOCK_DB         := $(LAYOUT_LAST).odb
override CLOCK_SPEF_slow  := $(LAYOUT_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
override CLOCK_SPEF_fast  := $(LAYOUT_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
override WINDOWS_SPEF_DIR := $(LAYOUT_SIGNOFF_DIR)/parasitics
override WINDOWS_OUT      := $(GRADE_OUT)/checks/windows
override REPORT_DIR       := $(LAYOUT_OUT)/flow
override IR_DIR           := $(LAYOUT_SIGNOFF_DIR)/ir
override IR_OUT           := $(GRADE_OUT)/checks/ir
override IR_RELEASE       := runs/r11_ir_release_1_2.rpt
override CELL_KINDS_OUT   := $(GRADE_OUT)/checks/cell_kinds.txt
override CELL_KINDS_DEF   := $(LAYOUT_OUT)/flow/final.def
override MACRO_WIRES_DEF  := $(LAYOUT_OUT)/flow/final.def
override MACRO_WIRES_OUT  := $(GRADE_OUT)/checks/macro_wires
override MAPS_DEF         := $(LAYOUT_OUT)/flow/final.def
override MAPS_OUT         := $(GRADE_OUT)/checks/maps
override POWER_DIR        := $(LAYOUT_SIGNOFF_DIR)
override PARTS_OUT        := $(GRADE_OUT)
override GDS_DEF          := $(LAYOUT_OUT)/flow/final.def
override GDS_OUT          := $(LAYOUT_OUT)/flow

# The runs with routed delays write views of their own, so the views' folder
# stays open to the command line
VIEWS_DB  := $(LAYOUT_LAST).odb
VIEWS_OUT := $(GRADE_OUT)/views

# The GDS follows the layout's database
$(LAYOUT_OUT)/flow/gds/inputs.stamp: $(LAYOUT_LAST).odb

# ------------------------------------------------------------------------------
# Checks of each grade
# ------------------------------------------------------------------------------

# The placement targets belong to release 1.3's placed design, and the cell
# origins to its stages; the rest run on this layout. Checks whose result
# follows the period run at both grades.
LAYOUT_PERIOD_CHECKS = check-output-phase check-output-phase-bad \
                       check-bist-sdf-slow check-bist-sdf-fast check-bist-sdf-bad-slow check-bist-sdf-bad-fast \
                       check-bist-sdf-bridge-bad-slow check-bist-sdf-bridge-bad-fast check-bist-sdf-timing-bad \
                       $(SRAM_FAULT_SDF) check-reset-clock-sdf-slow check-reset-clock-sdf-fast \
                       check-ir check-ir-bad report-ir-change report-windows report-power

ifeq ($(GRADE),125)
LAYOUT_CHECKS = $(filter-out flow-check flow-check-bad,$(SIGNOFF_CHECKS)) \
                $(addprefix check-sram-fault-rtl-,$(SRAM_FAULT_KINDS)) $(SRAM_FAULT_SDF) \
                check-reset-clock-sdf-slow check-reset-clock-sdf-fast \
                report-ir-change report-power report-budgets $(LAYOUT_OWN_CHECKS_125)
else
LAYOUT_CHECKS = $(LAYOUT_PERIOD_CHECKS) $(LAYOUT_OWN_CHECKS_115)
endif

# ------------------------------------------------------------------------------
# Path groups and read budgets
# ------------------------------------------------------------------------------

BUDGETS_OUT  = $(CHECKS_OUT)/budgets
BUDGETS_RUN  = BUDGET_DB=$(LAYOUT_SIGNOFF_DIR)/layout/final.odb \
               BUDGET_SPEF=$(LAYOUT_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
               BUDGET_LIBS='$(SLOW_LIB_FILES)' BUDGET_OUT=$(BUDGETS_OUT)

.PHONY: report-budgets
report-budgets:
	$(call check_inputs,$(LAYOUT_SIGNOFF_DIR)/layout/final.odb $(LAYOUT_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(BUDGETS_OUT)
	$(BUDGETS_RUN) BUDGET_MODE=func BUDGET_SDC=$(SDC_func) $(VIEWER) -log $(BUDGETS_OUT)/func.log \
	    release_1_3/flow/report_budgets.tcl > $(BUDGETS_OUT)/func.out 2>&1 || { tail -20 $(BUDGETS_OUT)/func.out; exit 1; }
	$(BUDGETS_RUN) BUDGET_MODE=bist BUDGET_SDC=$(SDC_bist) $(VIEWER) -log $(BUDGETS_OUT)/bist.log \
	    release_1_3/flow/report_budgets.tcl > $(BUDGETS_OUT)/bist.out 2>&1 || { tail -20 $(BUDGETS_OUT)/bist.out; exit 1; }
	cat $(BUDGETS_OUT)/groups_func.txt $(BUDGETS_OUT)/groups_bist.txt
	python3 scripts/read_budget.py $(BUDGETS_OUT)/read_paths_bist | tee $(BUDGETS_OUT)/read_budget.txt

# ------------------------------------------------------------------------------
# Reset paths to the status pins
# ------------------------------------------------------------------------------

# Paths from the core reset synchronizer through a flop's clear to the
# status, observation and BIST pins, on a sign-off database and its slow
# SPEF, against the end of the pins' settle window. check-reset-pins passes
# only without such a path; check-reset-pins-bad must fail on the layout in
# RESET_PINS_BAD_DIR, a sign-off folder of a layout whose registers still
# clear through their reset pins.
RESET_PINS_OUT = $(CHECKS_OUT)/reset_pins
RESET_PINS_RUN = RESET_PINS_SDC=$(SDC_func) RESET_PINS_LIBS='$(SLOW_LIB_FILES)' RESET_PINS_DELAY=max \
                 RESET_PINS_WINDOW=$(GRADE_SETTLE_NS)

# $(call reset_pins,SIGNOFF_FOLDER,NAME): the exit code goes beside the report
define reset_pins
	$(call check_inputs,$(1)/layout/final.odb $(1)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(RESET_PINS_OUT)
	$(RESET_PINS_RUN) RESET_PINS_DB=$(1)/layout/final.odb RESET_PINS_SPEF=$(1)/parasitics/slow_1p08V_125C.spef \
	    RESET_PINS_REPORT=$(RESET_PINS_OUT)/$(2).rpt $(VIEWER) -log $(RESET_PINS_OUT)/$(2).log \
	    release_1_4/flow/reset_pins.tcl > $(RESET_PINS_OUT)/$(2).out 2>&1 && status=0 || status=$$?; \
	    echo $$status > $(RESET_PINS_OUT)/$(2).status
	@grep -E '^(pin|status|obs|bist|reset_pins)' $(RESET_PINS_OUT)/$(2).out
endef

.PHONY: check-reset-pins check-reset-pins-bad
check-reset-pins:
	$(call reset_pins,$(LAYOUT_SIGNOFF_DIR),layout)
	@[ "$$(cat $(RESET_PINS_OUT)/layout.status)" = 0 ]

check-reset-pins-bad:
	$(call reset_pins,$(RESET_PINS_BAD_DIR),bad)
	@if [ "$$(cat $(RESET_PINS_OUT)/bad.status)" = 1 ] && grep -q '^reset_pins: FAIL' $(RESET_PINS_OUT)/bad.out; then \
	     echo "reset paths on $(RESET_PINS_BAD_DIR): failed as they must"; \
	 else \
	     echo "reset paths on $(RESET_PINS_BAD_DIR): not caught (exit $$(cat $(RESET_PINS_OUT)/bad.status))"; exit 1; \
	 fi

# ------------------------------------------------------------------------------
# Sign-off at both grades
# ------------------------------------------------------------------------------

# Sign-off and the checks of one grade, with the hand-off views of its
# constraints
.PHONY: signoff-layout
signoff-layout: $(LAYOUT_LAST).odb gds
	$(call signoff_steps,$(SIGNOFF_OUT),$(CONFIG),$(FLOW_OUT),,$(LAYOUT_CHECKS) views)

# The checks of one grade alone, on a layout signed off before
.PHONY: checks-layout
checks-layout: $(LAYOUT_LAST).odb gds
	$(call run_steps,$(GRADE_OUT)/checks_only,$(LAYOUT_CHECKS) views)

# The layout and its GDS once, then each grade side by side
.PHONY: signoff-grades
signoff-grades: $(LAYOUT_LAST).odb gds
	@failed=0; \
	$(MAKE) --no-print-directory GRADE=115 signoff-layout > $(LAYOUT_OUT)/signoff_115.log 2>&1 & slow_grade=$$!; \
	$(MAKE) --no-print-directory GRADE=125 signoff-layout > $(LAYOUT_OUT)/signoff_125.log 2>&1 || failed=1; \
	wait $$slow_grade || failed=1; \
	cat $(LAYOUT_OUT)/signoff_checks/summary.txt $(LAYOUT_OUT)/grade_115/signoff_checks/summary.txt; \
	exit $$failed

# One step of a grade's list alone: make RELEASE=1.4 step-check-clock
step-%:
	$(MAKE) --no-print-directory $*
