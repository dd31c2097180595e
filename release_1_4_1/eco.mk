# ==============================================================================
# eco.mk : release 1.4.1's metal-only ECO on release 1.4's layout
# ==============================================================================

R141_OUT      := build/r141
R141_FLOW     := $(R141_OUT)/flow
R141_LAST     := $(R141_FLOW)/14_metal
R141_WORK     := $(R141_FLOW)/eco
R141_BASE     := build/r14/flow/13_spares
R141_BASE_DEF := build/r14/flow/final.def

R141_SCRIPTS  := release_1_4_1/flow/eco_edit.tcl release_1_4/flow/held_wires.tcl release_1_4/flow/route_held.tcl \
                 release_1_4/flow/check_held.tcl release_1_4/flow/finish.tcl release_1_3/flow/extract.tcl scripts/def_splice.py scripts/layout_map.py
R141_SETTINGS  = reset=$(R141_RESET_SOURCE) threads=$(THREADS)

# Output of the core reset synchronizer, which the gated registers' old
# reset nets must carry through buffers alone
R141_RESET_SOURCE := u_core/u_rst_core_sync/u_bypass

R141_LISTS     = HELD_ROUTE_NETS=$(R141_WORK)/route_nets.txt HELD_PRUNE_NETS=$(R141_WORK)/prune_nets.txt \
                 HELD_EXTEND_NETS=$(R141_WORK)/extend_nets.txt
R141_SPLICE    = python3 scripts/def_splice.py --input $(R141_WORK)/edit.def --tech-lef $(TECH_LEF) \
                 --route-nets $(R141_WORK)/route_nets.txt --prune-nets $(R141_WORK)/prune_nets.txt

# ------------------------------------------------------------------------------
# Edit, route, splice and check
# ------------------------------------------------------------------------------

# The base is release 1.4's spare stage as it stands in build/r14/flow.
# Its content, not its date, redoes the stage.
$(R141_LAST).stamp: FORCE
	@test -s $(R141_BASE).odb -a -s $(R141_BASE_DEF) || { echo "$(R141_BASE).odb: build release 1.4 first"; exit 1; }
	$(call stamp,$(R141_SCRIPTS) release_1_4_1/eco.mk $(R141_BASE).odb $(R141_BASE_DEF) $(TOOL_FILES),$(R141_SETTINGS))

# The twelve status, observation and BIST registers lose their reset to
# spare tie-high cells, and four of them take a spare AND ahead of D. The
# touched nets are routed with every other wire held and spliced into
# release 1.4's DEF; a router marker, a failed splice or a failed check
# stops the stage.
$(R141_LAST).odb: $(R141_LAST).stamp
	@rm -rf $(R141_WORK); mkdir -p $(R141_WORK)
	ECO_BASE_DB=$(R141_BASE).odb ECO_RESET_SOURCE=$(R141_RESET_SOURCE) ECO_TABLE=$(R141_FLOW)/moves.txt \
	HELD_DEF_IN=$(R141_WORK)/edit.def $(R141_LISTS) $(PNR) -log $(R141_WORK)/edit.log release_1_4_1/flow/eco_edit.tcl > $(R141_WORK)/edit.out 2>&1 \
	    || { grep -E 'ECO-ERROR|ERROR|^Error' $(R141_WORK)/edit.out | tail -20; exit 1; }
	@grep -E '^(reset|spares|nets|dont_touch)' $(R141_WORK)/edit.out
	@cat $(R141_FLOW)/moves.txt
	start=$$(date +%s%N); \
	HELD_DEF_IN=$(R141_WORK)/edit.def HELD_DEF_OUT=$(R141_WORK)/scratch.def HELD_THREADS=$(THREADS) $(R141_LISTS) \
	    $(PNR) -log $(R141_WORK)/route_held.log release_1_4/flow/route_held.tcl > $(R141_WORK)/route_held.out 2>&1 \
	    || { grep -E 'ERROR|held:' $(R141_WORK)/route_held.out | tail -30; exit 1; }; \
	echo "held route: $$(( ($$(date +%s%N) - start) / 1000000 )) ms at $(THREADS) threads"
	@grep -E '^(held:|  )' $(R141_WORK)/route_held.out | grep -v -E '^held: pruned|^  +(Metal[0-9] +(Hor|Ver)|[0-9-])'
	$(R141_SPLICE) --scratch $(R141_WORK)/scratch.def --extend-nets $(R141_WORK)/extend_nets.txt \
	    --reference $(R141_BASE_DEF) --output $(R141_FLOW)/final.def.new > $(R141_WORK)/splice.txt \
	    || { grep -E 'FAIL|ERROR' $(R141_WORK)/splice.txt | tail -20; exit 1; }
	@grep -v -E '^splice: touched [^ ]+:' $(R141_WORK)/splice.txt
	CHECK_DEF=$(R141_FLOW)/final.def.new $(R141_LISTS) $(PNR) -log $(R141_WORK)/check_held.log \
	    release_1_4/flow/check_held.tcl > $(R141_WORK)/check_held.out 2>&1 \
	    || { grep -E '^(check|CHECK)' $(R141_WORK)/check_held.out | tail -20; exit 1; }
	@grep -E '^check' $(R141_WORK)/check_held.out | tail -3
	mv $(R141_FLOW)/final.def.new $(R141_FLOW)/final.def
	FINISH_DEF=$(R141_FLOW)/final.def FINISH_KEEP="spare_*" FINISH_DB=$(R141_LAST).odb.new FINISH_NETLIST=$(R141_FLOW)/final.v \
	    $(PNR) -log $(R141_FLOW)/finish.log release_1_4/flow/finish.tcl > $(R141_FLOW)/finish.out 2>&1 \
	    || { grep -E 'ERROR|^Error' $(R141_FLOW)/finish.out | tail -20; exit 1; }
	EXTRACT_DEF=$(R141_FLOW)/final.def EXTRACT_SPEF=$(R141_FLOW)/final.spef $(VIEWER) -log $(R141_FLOW)/extract.log \
	    release_1_3/flow/extract.tcl > $(R141_FLOW)/extract.out 2>&1 || { tail -20 $(R141_FLOW)/extract.out; exit 1; }
	cp $(dir $(R141_BASE))scan_chains.rpt $(R141_FLOW)/scan_chains.rpt
	cat $(R141_WORK)/route_nets.txt $(R141_WORK)/prune_nets.txt $(R141_WORK)/extend_nets.txt > $(R141_WORK)/touched_nets.txt
	python3 scripts/layout_map.py --def $(R141_FLOW)/final.def --lef $(SC_LEF) $(IO_LEFS) $(MACRO_LEFS) \
	    --out $(R141_FLOW)/eco_wiring.png --um-per-pixel 5 --highlight $(R141_WORK)/touched_nets.txt \
	    $$(awk 'NR > 1 { print "--mark", $$5 }' $(R141_FLOW)/moves.txt | sort -u)
	cp $(R141_FLOW)/final.def $(R141_LAST).def
	mv $(R141_LAST).odb.new $@
	$(call picture,$(R141_LAST).def,$(R141_LAST).png)

.PHONY: eco-metal eco-metal-bad
eco-metal: $(R141_LAST).odb

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# The receive reset's synchronizer taken for the core reset must fail the
# edit's trace of the gated registers' reset nets. Routing the extend nets
# anew, as new nets, must change their Metal5 and Via4 shapes and fail the
# splice. The tie nets with their unpruned entries keep vias on the spare
# inputs that moved and must fail the connectivity check on shorted pins.
R141_BAD := $(R141_WORK)/bad

eco-metal-bad: $(R141_LAST).odb
	@rm -rf $(R141_BAD); mkdir -p $(R141_BAD)
	ECO_BASE_DB=$(R141_BASE).odb ECO_RESET_SOURCE=u_core/u_rst_rx_sync/u_bypass ECO_TABLE=$(R141_BAD)/moves.txt \
	HELD_DEF_IN=$(R141_BAD)/edit.def HELD_ROUTE_NETS=$(R141_BAD)/edit_route.txt \
	HELD_PRUNE_NETS=$(R141_BAD)/edit_prune.txt HELD_EXTEND_NETS=$(R141_BAD)/edit_extend.txt \
	    $(PNR) -log $(R141_BAD)/edit.log release_1_4_1/flow/eco_edit.tcl > $(R141_BAD)/edit.out 2>&1 \
	    && status=0 || status=$$?; \
	    grep -E 'ECO-ERROR' $(R141_BAD)/edit.out | head -2; \
	    if [ $$status = 1 ] && grep -q 'ECO-ERROR reset of' $(R141_BAD)/edit.out && [ ! -e $(R141_BAD)/edit.def ]; then \
	        echo "edit with the receive reset for the core reset: failed as it must"; \
	    else echo "edit with the receive reset for the core reset: not caught (exit $$status)"; exit 1; fi
	cat $(R141_WORK)/route_nets.txt $(R141_WORK)/extend_nets.txt > $(R141_BAD)/route_nets.txt
	HELD_DEF_IN=$(R141_WORK)/edit.def HELD_DEF_OUT=$(R141_BAD)/scratch.def HELD_THREADS=$(THREADS) \
	HELD_ROUTE_NETS=$(R141_BAD)/route_nets.txt HELD_PRUNE_NETS=$(R141_WORK)/prune_nets.txt \
	    $(PNR) -log $(R141_BAD)/route_held.log release_1_4/flow/route_held.tcl > $(R141_BAD)/route_held.out 2>&1 \
	    || { grep -E 'ERROR|held:' $(R141_BAD)/route_held.out | tail -20; exit 1; }
	python3 scripts/def_splice.py --input $(R141_WORK)/edit.def --tech-lef $(TECH_LEF) \
	    --route-nets $(R141_BAD)/route_nets.txt --prune-nets $(R141_WORK)/prune_nets.txt \
	    --scratch $(R141_BAD)/scratch.def --output $(R141_BAD)/anew.def > $(R141_BAD)/splice.txt \
	    && status=0 || status=$$?; \
	    grep -E 'ERROR|FAIL' $(R141_BAD)/splice.txt; \
	    if [ $$status = 1 ] && grep -q 'changed on held layers' $(R141_BAD)/splice.txt; then \
	        echo "splice of the extend nets routed anew: failed as it must"; \
	    else echo "splice of the extend nets routed anew: not caught (exit $$status)"; exit 1; fi
	python3 tests/cases/held_faults.py revert --def $(R141_FLOW)/final.def --input $(R141_WORK)/edit.def \
	    --skip $(R141_WORK)/prune_nets.txt --out $(R141_BAD)/planted_short.def | tail -1
	CHECK_DEF=$(R141_BAD)/planted_short.def $(R141_LISTS) $(PNR) -log $(R141_BAD)/check_short.log \
	    release_1_4/flow/check_held.tcl > $(R141_BAD)/check_short.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^(CHECK|check: [PF])' $(R141_BAD)/check_short.out | head -4; \
	    if [ $$status = 1 ] && grep -q 'wiring shorts pin' $(R141_BAD)/check_short.out; then \
	        echo "connectivity check on the unpruned tie nets: failed as it must"; \
	    else echo "connectivity check on the unpruned tie nets: not caught (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Rule check
# ------------------------------------------------------------------------------

# The detailed router's own checker on release 1.4's DEF and on the ECO's;
# the ECO's must add no marker and have none on a touched net
.PHONY: eco-metal-drc
eco-metal-drc: $(R141_LAST).odb
	DRC_DEF=$(R141_BASE_DEF) DRC_REPORT=$(R141_WORK)/drc_base.rpt DRC_COUNT_ONLY=1 HELD_THREADS=$(THREADS) \
	    $(R141_LISTS) $(VIEWER) -log $(R141_WORK)/drc_base.log release_1_4/flow/drc_held.tcl \
	    > $(R141_WORK)/drc_base.out 2>&1 || { tail -5 $(R141_WORK)/drc_base.out; exit 1; }
	@grep -E '^drc: [0-9]' $(R141_WORK)/drc_base.out
	DRC_DEF=$(R141_FLOW)/final.def DRC_REPORT=$(R141_WORK)/drc.rpt DRC_BASE_REPORT=$(R141_WORK)/drc_base.rpt \
	    HELD_THREADS=$(THREADS) $(R141_LISTS) $(VIEWER) -log $(R141_WORK)/drc.log release_1_4/flow/drc_held.tcl \
	    > $(R141_WORK)/drc.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^drc:' $(R141_WORK)/drc.out; exit $$status
