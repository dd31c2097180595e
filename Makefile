# ==============================================================================
# Makefile : synthesis, layout, checks and sign-off of bdp_chip
# ==============================================================================

TOP       := bdp_chip
SIGNOFF   := signoff
CONFIG    := signoff/$(TOP).toml

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# build/ is a link into /var/cache on a work machine and a plain folder on a
# fresh checkout; either way its target must exist before any rule runs.
BUILD_READY := $(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi && echo ok)
ifneq ($(BUILD_READY),ok)
$(error build/ could not be made)
endif

include tools/tools.mk
include tools/checks.mk
-include flow/config.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

.PHONY: all synth synth-lanes floorplan place equiv equiv-synth equiv-place \
        early bench flow-check flow-check-bad check-tools ci signoff lint clean-synth FORCE
FORCE:

.DEFAULT_GOAL := all
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILES,SETTINGS): the stamp holds the sha256 of each input and
# the settings, and is written only when that text changes, so a target that
# depends on it is redone by content, not by date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_OUT := build/synth
NETLIST   := $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_OUT)/inputs.stamp: $(SYNTH_OUT)/sources.f FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTH_SCRIPT) $(TOOL_FILES),$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_OUT)/inputs.stamp
	$(call synthesize,$(SYNTH_OUT),$(SYNTH_OUT)/sources.f,,)

synth: $(NETLIST)

# Other lane counts: a configuration binds the core with NUM_LANES = $(LANES),
# so neither the RTL nor the top's parameters change (make synth-lanes LANES=4).
LANES     ?= 4
LANES_OUT := build/synth/lanes$(LANES)

$(LANES_OUT)/lanes.sv: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'config $(TOP)_lanes;' '  design work.$(TOP);' '  default liblist work;' \
	    '  instance $(TOP).u_core use #(.NUM_LANES($(LANES)));' 'endconfig' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANES_OUT)/sources.f: $(LANES_OUT)/lanes.sv FORCE
	@printf '%s\n' $(RTL) $(LANES_OUT)/lanes.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANES_OUT)/inputs.stamp: $(LANES_OUT)/sources.f FORCE
	$(call stamp,$(RTL) $(SDC) $(LANES_OUT)/lanes.sv $(SYNTH_SCRIPT) $(TOOL_FILES),$(SYNTH_SETTINGS))

$(LANES_OUT)/$(TOP).v: $(LANES_OUT)/inputs.stamp
	$(call synthesize,$(LANES_OUT),$(LANES_OUT)/sources.f,,$(TOP)_lanes)

synth-lanes: $(LANES_OUT)/$(TOP).v

# ------------------------------------------------------------------------------
# Layout through global routing
# ------------------------------------------------------------------------------

# The stage scripts write into RESULTS_DIR of flow/config.mk
FLOW_OUT    := $(or $(RESULTS_DIR),build/flow)
FLOW_STAGES := setup floorplan pads macros pdn scan place cts groute
FLOW_COMMON := flow/common.tcl flow/config.mk

# A stage saves <n>_<stage>.odb and .def, n counting from 1 in the order above,
# and from the floorplan on a picture of its DEF
$(foreach n,$(shell seq $(words $(FLOW_STAGES))), \
  $(eval FLOW_FILE_$(word $(n),$(FLOW_STAGES)) := $(FLOW_OUT)/$(n)_$(word $(n),$(FLOW_STAGES))))

# Each stage reads the database of the one before it
flow_pairs = $(if $(word 2,$(1)),$(eval FLOW_PREVIOUS_$(word 2,$(1)) := $(FLOW_FILE_$(word 1,$(1))).odb)$(call flow_pairs,$(wordlist 2,99,$(1))))
FLOW_PREVIOUS_setup := $(NETLIST)
$(call flow_pairs,$(FLOW_STAGES))

define flow_stage_rules
$(FLOW_FILE_$(1)).stamp: $(FLOW_PREVIOUS_$(1)) FORCE
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(SDC) $(FLOW_PREVIOUS_$(1)) $(TOOL_FILES),stage=$(1) threads=$(THREADS))

$(FLOW_FILE_$(1)).odb: $(FLOW_FILE_$(1)).stamp
	$$(call pnr_stage,$(1))
	$(if $(filter-out setup,$(1)),$$(call picture,$(FLOW_FILE_$(1)).def,$(FLOW_FILE_$(1)).png))

.PHONY: $(1)
$(1): $(FLOW_FILE_$(1)).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rules,$(stage))))

PLACED_DB  := $(FLOW_FILE_place).odb
PLACED_DEF := $(FLOW_FILE_place).def

# ------------------------------------------------------------------------------
# Equivalence against the RTL
# ------------------------------------------------------------------------------

PLACED_NETLIST := $(EQUIV_OUT)/placed/$(TOP).placed.v

equiv-synth: $(NETLIST)
	$(call equivalence,$(EQUIV_OUT)/synth,$(NETLIST),$(SYNTH_OUT),{})

$(PLACED_NETLIST): $(PLACED_DB)
	$(call write_placed_netlist,$(PLACED_DB),$@)

# Scan flops and chains exist from the scan stage on: the check holds the
# shift and test controls at their functional values.
FUNCTIONAL_MODE := {scan_en: 0, test_mode: 0}
equiv-place: $(PLACED_NETLIST) $(NETLIST)
	$(call equivalence,$(EQUIV_OUT)/place,$(PLACED_NETLIST),$(SYNTH_OUT),$(FUNCTIONAL_MODE))

equiv: equiv-place

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early: $(PLACED_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# The floorplan and scan targets, held against the placed design
FLOW_CHECK ?= flow/check_targets.tcl
flow-check: $(PLACED_DB)
	$(call pnr_check,$(FLOW_CHECK),CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOW_FILE_floorplan).def)

# The same check must find every fault that tests/cases/floorplan_bad.tcl
# plants in a copy of the placed DEF, and exit 1 for it
BAD_DEF = $(CI_OUT)/floorplan_bad.def
flow-check-bad: $(PLACED_DB)
	@mkdir -p $(CI_OUT)
	CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(BAD_DEF) $(PNR) -log $(CI_OUT)/floorplan_bad.log \
	    tests/cases/floorplan_bad.tcl > $(CI_OUT)/floorplan_bad.out 2>&1
	CHECK_DEF=$(BAD_DEF) CHECK_FLOORPLAN_DEF=$(BAD_DEF) $(PNR) -log $(CI_OUT)/check_bad.log \
	    $(FLOW_CHECK) > $(CI_OUT)/check_bad.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^(MISS|targets:)' $(CI_OUT)/check_bad.out; \
	    if [ $$status -ne 1 ]; then echo "the target check passed a bad layout (exit $$status)"; exit 1; fi

# The layout stops at global routing for now, so the sign-off command judges
# what exists and the project's own checks run beside it
signoff: $(FLOW_FILE_$(lastword $(FLOW_STAGES))).odb
	$(MAKE) --no-print-directory check-reset-x check-reset-x-bad check-scan-flush check-scan-flush-bad
	$(SIGNOFF) run $(CONFIG)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_OUT   := build/ci
CI_STEPS := check-tools bench synth place equiv-place early flow-check flow-check-bad

# Every step runs even after one fails, so that a run shows all its faults;
# the summary lists each step with its result and time.
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/summary.txt; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then result=pass; \
	    else result=FAIL; failed=1; tail -30 $(CI_OUT)/$$step.log; fi; \
	    printf '%-16s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(CI_OUT)/summary.txt; \
	done; \
	exit $$failed

check-tools:
	$(check_tools)

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

LINT_OUT := build/ci/lint
KIT_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Port-only modules of the kit cells that the RTL places, made from Liberty
$(LINT_OUT)/kit_cells.sv: $(RTL) scripts/kit_stubs.py
	@mkdir -p $(@D)
	python3 scripts/kit_stubs.py $@ $(KIT_LIBERTY) -- $(RTL)

# Both linters run, and either one's findings fail the target
lint: $(LINT_OUT)/kit_cells.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(TOP) \
	    $(LINT_OUT)/kit_cells.sv $(RTL) > $(LINT_OUT)/verilator.log 2>&1 \
	    && echo ok > $(LINT_OUT)/verilator.status || echo failed > $(LINT_OUT)/verilator.status
	@grep -E '^%(Warning|Error)' $(LINT_OUT)/verilator.log || true
	$(call lint_rtl,$(LINT_OUT),$(LINT_OUT)/kit_cells.sv)
	@grep -qx ok $(LINT_OUT)/verilator.status

clean-synth:
	rm -rf $(SYNTH_OUT)
