# ==============================================================================
# tools.mk : tool commands and the recipes that run them
# ==============================================================================

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# Placement and routing repeat exactly only at one thread count, and the
# stages are redone when it changes, so every run uses this one
THREADS ?= 8

SYNTH   := gatesyn
PNR     := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM     := poppy
EQUIV   := eqcheck
VIEWER  := openroad -no_init -no_splash -exit -threads $(THREADS)

# Layout steps with the tool's own commands and options, and the hold repair
# of the last layout stage
export ROUTER_HOOK   := tools/router.tcl
export ECO_HOLD_HOOK := tools/eco_hold.tcl

TOOL_FILES := tools/tools.mk $(ROUTER_HOOK)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_SDC      := constraints/bdp_chip_func.sdc
SYNTH_SDC_DIR  := /opt/signoff
SYNTH_SETTINGS  = top=$(TOP) sdc=$(SYNTH_SDC) sdc_dir=$(SYNTH_SDC_DIR) threads=$(THREADS)

# $(call synthesize,OUT,SOURCES_LIST,LIBRARY_LIST,CONFIG)
# The run record makes a constraint that fails, or matches nothing where it
# must, end the run with an exit code other than 0.
define synthesize
	@mkdir -p $(1)
	@rm -f $(1)/run.json
	SYNTH_TOP=$(TOP) SYNTH_SOURCES=$(2) SYNTH_LIBRARY=$(3) SYNTH_CONFIG=$(4) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_OUT=$(1) \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	    || { grep -E '^(ERROR|Warning)' $(1)/synth.log | sort | uniq -c | sort -rn | head -40; \
	         tail -5 $(1)/synth.log; exit 1; }
	@grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(1)/synth.log
	@cat $(1)/cells_summary.rpt
endef

# $(call lint_rtl,OUT,KIT_STUBS): the hand-written rules of the reader, with the
# kit cells as trusted black boxes
define lint_rtl
	$(SYNTH) lint --top $(TOP) --rules chip --portable --ours $(2) --empty-blackboxes \
	    $(RTL) > $(1)/rtl_lint.log 2>&1 && status=0 || status=$$?; \
	    { grep -E '^(ERROR|Warning)' $(1)/rtl_lint.log || true; } | sort | uniq -c | sort -rn | head -60; \
	    exit $$status
endef

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# $(call pnr_stage,STAGE): flow/STAGE.tcl takes its settings from the exported
# variables of flow/config.mk and saves its own database, DEF and reports.
define pnr_stage
	@mkdir -p $(FLOW_OUT)
	$(PNR) -log $(FLOW_OUT)/$(1).log flow/$(1).tcl > $(FLOW_OUT)/$(1).out 2>&1 \
	    || { grep -E 'FLOW-ERROR|^\[?ERROR|^Error' $(FLOW_OUT)/$(1).out | tail -40; tail -5 $(FLOW_OUT)/$(1).out; exit 1; }
endef

# $(call write_placed_netlist,DATABASE,NETLIST)
define write_placed_netlist
	@mkdir -p $(dir $(2))
	PLACED_DB=$(1) PLACED_NETLIST=$(2) $(PNR) -log $(2).log tools/write_netlist.tcl > $(2).out 2>&1 \
	    || { tail -20 $(2).out; exit 1; }
endef

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# $(call picture,DEF,PNG)
define picture
	@rm -f $(2)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	$(VIEWER) -log $(2).log scripts/picture.tcl > /dev/null 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_OUT    := build/eqcheck
EQUIV_BUDGET := 1800
EQUIV_JOB    := tools/eqcheck.yaml
EQUIV_PADS   := tools/eqcheck_pads.v

# $(call equivalence,FOLDER,NETLIST,SYNTH_OUT,CONSTANTS)
# eqcheck refuses a path through a link and inputs in its working folder, so
# the job runs in the real folder with its inputs one level below. Only exit 0
# passes; 2 (no answer) can hide a real fault. The stages get the pad models
# too, because a stage that instantiates an unknown cell is left out of the
# hints and the search then takes minutes instead of seconds.
define equivalence
	@rm -rf $(1)
	@mkdir -p $(1)/in
	cp $(2) $(EQUIV_PADS) $(1)/in/
	cp $(3)/reference/$(TOP).ref.v $(3)/reference/$(TOP).ref.v.boxes $(1)/in/
	cp -r $(3)/stages $(1)/in/stages
	for stage in $(1)/in/stages/*.v; do cat $(EQUIV_PADS) >> $$stage; done
	sed -e 's|@KIT@|$(PDK_ROOT)/ihp-sg13g2/libs.ref|g' -e 's|@NETLIST@|$(notdir $(2))|' \
	    -e 's|@CONSTANTS@|$(4)|' -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; \
	    grep -E 'Verdict|difference' eqcheck.out | tail -5 || true; \
	    echo "exit $$status" > status.txt; exit $$status; }
endef

EQUIV_GOLDEN_X := free

# ------------------------------------------------------------------------------
# Checks on the layout
# ------------------------------------------------------------------------------

# $(call pnr_check,SCRIPT,SETTINGS): a script that exits with 1 on a miss and
# 2 when it can't run; its report is printed either way
define pnr_check
	@mkdir -p $(CI_OUT)
	$(2) $(PNR) -log $(CI_OUT)/$(notdir $(1)).log $(1) > $(CI_OUT)/$(notdir $(1)).out 2>&1 \
	    && status=0 || status=$$?; \
	    grep -E '^(ok|MISS|CHECK-ERROR|targets:)' $(CI_OUT)/$(notdir $(1)).out || tail -30 $(CI_OUT)/$(notdir $(1)).out; \
	    exit $$status
endef

# ------------------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------------------

# These come with the machine and can't be installed by CI, so a missing one
# fails at once.
TOOL_COMMANDS := $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(EQUIV)) \
                 $(firstword $(VIEWER)) $(firstword $(SIM))

define check_tools
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Targets named after the tools
# ------------------------------------------------------------------------------

.PHONY: eqcheck
eqcheck: equiv
