# ==============================================================================
# spares.mk : release 1.4's spare stage on release 1.3's routed layout
# ==============================================================================

R14_OUT  := build/r14
R14_FLOW := $(R14_OUT)/flow
R14_LAST := $(R14_FLOW)/13_spares
R14_BASE := $(R13_OUT)/flow/12_eco
R14_WORK := $(R14_FLOW)/spares

include release_1_4/config.mk

R14_SCRIPTS  := release_1_4/flow/spares.tcl release_1_4/flow/held_wires.tcl release_1_4/flow/route_held.tcl \
                release_1_4/flow/check_held.tcl release_1_4/flow/finish.tcl release_1_3/flow/extract.tcl scripts/def_splice.py
R14_SETTINGS  = pitch=$(SPARE_PITCH) span=$(SPARE_GROUP_SPAN) group=$(SPARE_GROUP) fanout=$(SPARE_TIE_FANOUT) margin=$(SPARE_WIRE_MARGIN) access=$(SPARE_PIN_ACCESS) high=$(SPARE_HIGH_LOAD) \
                layers=$(HELD_LAYERS) threads=$(THREADS)

# The base is taken as release 1.3's rules leave it: build it with
# RELEASE=1.3 first. Its content, not its date, redoes the stage.
$(R14_LAST).stamp: FORCE
	@test -s $(R14_BASE).odb -a -s $(R14_BASE).def || { echo "$(R14_BASE).odb: build release 1.3 first"; exit 1; }
	$(call stamp,$(R14_SCRIPTS) release_1_4/config.mk $(R14_BASE).odb $(TOOL_FILES),$(R14_SETTINGS))

# Groups placed and tied in fill space, their nets routed with every other
# wire held, and the new nets spliced into release 1.3's DEF
$(R14_LAST).odb: $(R14_LAST).stamp
	@rm -rf $(R14_WORK); mkdir -p $(R14_WORK)
	SPARES_BASE_DB=$(R14_BASE).odb SPARES_OUT=$(R14_WORK) \
	    $(PNR) -log $(R14_WORK)/spares.log release_1_4/flow/spares.tcl > $(R14_WORK)/spares.out 2>&1 \
	    || { grep -E 'FLOW-ERROR|ERROR|^Error' $(R14_WORK)/spares.out | tail -20; exit 1; }
	@grep -E '^(grid|groups|spares|reach|registers)' $(R14_WORK)/spares.out
	: > $(R14_WORK)/prune_nets.txt
	HELD_DEF_IN=$(R14_WORK)/spares_edit.def HELD_ROUTE_NETS=$(R14_WORK)/route_nets.txt \
	HELD_PRUNE_NETS=$(R14_WORK)/prune_nets.txt HELD_DEF_OUT=$(R14_WORK)/scratch.def HELD_THREADS=$(THREADS) \
	    $(PNR) -log $(R14_WORK)/route_held.log release_1_4/flow/route_held.tcl > $(R14_WORK)/route_held.out 2>&1 \
	    || { grep -E 'ERROR|held:' $(R14_WORK)/route_held.out | tail -20; exit 1; }
	@grep -E '^held:' $(R14_WORK)/route_held.out
	python3 scripts/def_splice.py --input $(R14_WORK)/spares_edit.def --scratch $(R14_WORK)/scratch.def \
	    --route-nets $(R14_WORK)/route_nets.txt --prune-nets $(R14_WORK)/prune_nets.txt --tech-lef $(TECH_LEF) \
	    --output $(R14_FLOW)/final.def.new > $(R14_WORK)/splice.txt || { tail -20 $(R14_WORK)/splice.txt; exit 1; }
	@tail -3 $(R14_WORK)/splice.txt
	CHECK_DEF=$(R14_FLOW)/final.def.new HELD_ROUTE_NETS=$(R14_WORK)/route_nets.txt \
	HELD_PRUNE_NETS=$(R14_WORK)/prune_nets.txt $(PNR) -log $(R14_WORK)/check_held.log \
	    release_1_4/flow/check_held.tcl > $(R14_WORK)/check_held.out 2>&1 \
	    || { grep -E '^(check|CHECK)' $(R14_WORK)/check_held.out | tail -20; exit 1; }
	@grep -E '^check' $(R14_WORK)/check_held.out | tail -3
	mv $(R14_FLOW)/final.def.new $(R14_FLOW)/final.def
	FINISH_DEF=$(R14_FLOW)/final.def FINISH_KEEP="spare_*" FINISH_DB=$(R14_LAST).odb.new FINISH_NETLIST=$(R14_FLOW)/final.v \
	    $(PNR) -log $(R14_FLOW)/finish.log release_1_4/flow/finish.tcl > $(R14_FLOW)/finish.out 2>&1 \
	    || { grep -E 'ERROR|^Error' $(R14_FLOW)/finish.out | tail -20; exit 1; }
	EXTRACT_DEF=$(R14_FLOW)/final.def EXTRACT_SPEF=$(R14_FLOW)/final.spef $(VIEWER) -log $(R14_FLOW)/extract.log \
	    release_1_3/flow/extract.tcl > $(R14_FLOW)/extract.out 2>&1 || { tail -20 $(R14_FLOW)/extract.out; exit 1; }
	cp $(R13_OUT)/flow/scan_chains.rpt $(R14_FLOW)/scan_chains.rpt
	cp $(R14_FLOW)/final.def $(R14_LAST).def
	mv $(R14_LAST).odb.new $@
	$(call picture,$(R14_LAST).def,$(R14_LAST).png)

.PHONY: spares
spares: $(R14_LAST).odb
