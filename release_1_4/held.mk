# ==============================================================================
# held.mk : routing of a few nets with every other wire held
# ==============================================================================

# The trial moves the reset pins of the twelve status, observation and BIST
# registers of a routed DEF to nearby tie-high nets, routes the changed nets
# with every other wire held, splices them back and checks the result. It
# reads release 1.3's routed DEF unless HELD_BASE_DEF names another.

HELD_BASE_DEF ?= build/r13/flow/final.def
HELD_OUT      ?= build/held_trial
HELD_THREADS  ?= 4
HELD_FLOW     := release_1_4/flow

HELD_DEF_IN      = $(HELD_OUT)/held_in.def
HELD_SCRATCH_DEF = $(HELD_OUT)/scratch.def
HELD_DEF_OUT     = $(HELD_OUT)/spliced.def
HELD_LISTS       = HELD_ROUTE_NETS=$(HELD_OUT)/route_nets.txt HELD_PRUNE_NETS=$(HELD_OUT)/prune_nets.txt
HELD_SPLICE      = python3 scripts/def_splice.py --input $(HELD_DEF_IN) --scratch $(HELD_SCRATCH_DEF) \
                   --route-nets $(HELD_OUT)/route_nets.txt --prune-nets $(HELD_OUT)/prune_nets.txt \
                   --tech-lef $(TECH_LEF)

.PHONY: held-trial held-trial-bad held-trial-drc

# ------------------------------------------------------------------------------
# Trial edit, route, splice and check
# ------------------------------------------------------------------------------

held-trial:
	@mkdir -p $(HELD_OUT)
	TRIAL_DEF_IN=$(HELD_BASE_DEF) TRIAL_TABLE=$(HELD_OUT)/moves.txt HELD_DEF_IN=$(HELD_DEF_IN) $(HELD_LISTS) \
	    $(PNR) -log $(HELD_OUT)/edit.log $(HELD_FLOW)/tie_reset_trial.tcl > $(HELD_OUT)/edit.out 2>&1 \
	    || { grep -E 'ERROR' $(HELD_OUT)/edit.out; tail -5 $(HELD_OUT)/edit.out; exit 1; }
	@cat $(HELD_OUT)/moves.txt
	start=$$(date +%s%N); \
	HELD_DEF_IN=$(HELD_DEF_IN) HELD_DEF_OUT=$(HELD_SCRATCH_DEF) HELD_THREADS=$(HELD_THREADS) $(HELD_LISTS) \
	    $(PNR) -log $(HELD_OUT)/route.log $(HELD_FLOW)/route_held.tcl > $(HELD_OUT)/route.out 2>&1 \
	    || { grep -E 'ERROR|held:' $(HELD_OUT)/route.out; tail -5 $(HELD_OUT)/route.out; exit 1; }; \
	echo "held route: $$(( ($$(date +%s%N) - start) / 1000000 )) ms at $(HELD_THREADS) threads"
	@grep -E '^(held:|  )' $(HELD_OUT)/route.out | grep -v -E '^  +(Metal[0-9] +(Hor|Ver)|[0-9-])'
	$(HELD_SPLICE) --output $(HELD_DEF_OUT) | tee $(HELD_OUT)/splice.txt
	CHECK_DEF=$(HELD_DEF_OUT) $(HELD_LISTS) $(PNR) -log $(HELD_OUT)/check.log $(HELD_FLOW)/check_held.tcl \
	    > $(HELD_OUT)/check.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^(check|CHECK|  )' $(HELD_OUT)/check.out; exit $$status

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# An open on the first routed net must fail the connectivity check, a moved
# segment of an untouched net must fail the splice's check, and a route with
# nothing pruned, which leaves the old reset wiring on the moved pins, must
# end with router violations and no DEF
held-trial-bad:
	python3 tests/cases/held_faults.py open --def $(HELD_DEF_OUT) --out $(HELD_OUT)/planted_open.def \
	    --net $$(head -1 $(HELD_OUT)/route_nets.txt) | tail -1
	CHECK_DEF=$(HELD_OUT)/planted_open.def $(HELD_LISTS) $(PNR) -log $(HELD_OUT)/check_open.log \
	    $(HELD_FLOW)/check_held.tcl > $(HELD_OUT)/check_open.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^(CHECK|check: [PF])' $(HELD_OUT)/check_open.out; \
	    if [ $$status = 1 ] && grep -q 'separate groups of wiring' $(HELD_OUT)/check_open.out; then \
	        echo "connectivity check on the planted open: failed as it must"; \
	    else echo "connectivity check on the planted open: not caught (exit $$status)"; exit 1; fi
	python3 tests/cases/held_faults.py held --def $(HELD_DEF_OUT) --out $(HELD_OUT)/planted_held.def \
	    --skip $(HELD_OUT)/route_nets.txt $(HELD_OUT)/prune_nets.txt | tail -1
	$(HELD_SPLICE) --output $(HELD_OUT)/planted_held.def --check-only > $(HELD_OUT)/splice_held.txt \
	    && status=0 || status=$$?; \
	    grep -E 'ERROR|FAIL' $(HELD_OUT)/splice_held.txt; \
	    if [ $$status = 1 ] && grep -q 'ERROR untouched net' $(HELD_OUT)/splice_held.txt; then \
	        echo "splice check on the planted change: failed as it must"; \
	    else echo "splice check on the planted change: not caught (exit $$status)"; exit 1; fi
	: > $(HELD_OUT)/prune_none.txt
	rm -f $(HELD_OUT)/unpruned.def
	HELD_DEF_IN=$(HELD_DEF_IN) HELD_DEF_OUT=$(HELD_OUT)/unpruned.def HELD_THREADS=$(HELD_THREADS) \
	    HELD_ROUTE_NETS=$(HELD_OUT)/route_nets.txt HELD_PRUNE_NETS=$(HELD_OUT)/prune_none.txt \
	    $(PNR) -log $(HELD_OUT)/unpruned.log $(HELD_FLOW)/route_held.tcl > $(HELD_OUT)/unpruned.out 2>&1 \
	    && status=0 || status=$$?; \
	    grep -E 'HELD-ERROR|router violations' $(HELD_OUT)/unpruned.out; \
	    if [ $$status = 1 ] && grep -q 'HELD-ERROR the router left' $(HELD_OUT)/unpruned.out \
	        && [ ! -e $(HELD_OUT)/unpruned.def ]; then \
	        echo "route without pruning: failed as it must"; \
	    else echo "route without pruning: not caught (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Rule check
# ------------------------------------------------------------------------------

# The detailed router's own checker on the input and on the spliced DEF;
# the spliced DEF must add no marker and have none on a touched net
held-trial-drc:
	DRC_DEF=$(HELD_DEF_IN) DRC_REPORT=$(HELD_OUT)/drc_in.rpt DRC_COUNT_ONLY=1 HELD_THREADS=$(HELD_THREADS) \
	    $(HELD_LISTS) $(VIEWER) -log $(HELD_OUT)/drc_in.log $(HELD_FLOW)/drc_held.tcl \
	    > $(HELD_OUT)/drc_in.out 2>&1 || { tail -5 $(HELD_OUT)/drc_in.out; exit 1; }
	@grep -E '^drc: [0-9]' $(HELD_OUT)/drc_in.out
	DRC_DEF=$(HELD_DEF_OUT) DRC_REPORT=$(HELD_OUT)/drc_out.rpt DRC_BASE_REPORT=$(HELD_OUT)/drc_in.rpt \
	    HELD_THREADS=$(HELD_THREADS) $(HELD_LISTS) $(VIEWER) -log $(HELD_OUT)/drc_out.log \
	    $(HELD_FLOW)/drc_held.tcl > $(HELD_OUT)/drc_out.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^drc:' $(HELD_OUT)/drc_out.out; exit $$status
