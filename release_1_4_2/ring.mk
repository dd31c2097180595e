# ==============================================================================
# ring.mk : release 1.4.2's core ring on release 1.4.1's layout
# ==============================================================================

R142_OUT      := build/r142
R142_FLOW     := $(R142_OUT)/flow
R142_LAST     := $(R142_FLOW)/15_ring
R142_WORK     := $(R142_FLOW)/ring
R142_BASE     := build/r141/flow/14_metal
R142_BASE_DEF := build/r141/flow/final.def

R142_SCRIPTS  := release_1_4_2/flow/ring.tcl release_1_4/flow/finish.tcl release_1_3/flow/extract.tcl \
                 scripts/layout_map.py
R142_SETTINGS  = threads=$(THREADS)

# ------------------------------------------------------------------------------
# Ring sides, crossings and rail stacks
# ------------------------------------------------------------------------------

# The base is release 1.4.1's routed DEF as it stands in build/r141/flow.
# Its content, not its date, redoes the stage.
$(R142_LAST).stamp: FORCE
	@test -s $(R142_BASE).odb -a -s $(R142_BASE_DEF) || { echo "$(R142_BASE).odb: build release 1.4.1 first"; exit 1; }
	$(call stamp,$(R142_SCRIPTS) release_1_4_2/ring.mk $(R142_BASE).odb $(R142_BASE_DEF) $(TOOL_FILES),$(R142_SETTINGS))

# The east and west sides of both rings move from TopMetal1 to TopMetal2
# and every supply shape that met them is mended; signal wiring and cells
# are not touched. A short, a spacing fault of the new TopMetal1 or a rail
# that feeds a cell and loses its stack stops the stage.
$(R142_LAST).odb: $(R142_LAST).stamp
	@rm -rf $(R142_WORK); mkdir -p $(R142_WORK)
	RING_DEF_IN=$(R142_BASE_DEF) RING_DEF_OUT=$(R142_FLOW)/final.def.new \
	    $(PNR) -log $(R142_WORK)/ring.log release_1_4_2/flow/ring.tcl > $(R142_WORK)/ring.out 2>&1 \
	    || { grep -E 'RING-ERROR|ERROR|^Error' $(R142_WORK)/ring.out | tail -20; exit 1; }
	@grep -E '^ring:' $(R142_WORK)/ring.out
	mv $(R142_FLOW)/final.def.new $(R142_FLOW)/final.def
	FINISH_DEF=$(R142_FLOW)/final.def FINISH_KEEP="spare_*" FINISH_DB=$(R142_LAST).odb.new FINISH_NETLIST=$(R142_FLOW)/final.v \
	    $(PNR) -log $(R142_FLOW)/finish.log release_1_4/flow/finish.tcl > $(R142_FLOW)/finish.out 2>&1 \
	    || { grep -E 'ERROR|^Error' $(R142_FLOW)/finish.out | tail -20; exit 1; }
	EXTRACT_DEF=$(R142_FLOW)/final.def EXTRACT_SPEF=$(R142_FLOW)/final.spef $(VIEWER) -log $(R142_FLOW)/extract.log \
	    release_1_3/flow/extract.tcl > $(R142_FLOW)/extract.out 2>&1 || { tail -20 $(R142_FLOW)/extract.out; exit 1; }
	cp $(dir $(R142_BASE))scan_chains.rpt $(R142_FLOW)/scan_chains.rpt
	cp $(R142_FLOW)/final.def $(R142_LAST).def
	mv $(R142_LAST).odb.new $@
	$(call picture,$(R142_LAST).def,$(R142_LAST).png)

.PHONY: ring
ring: $(R142_LAST).odb

# ------------------------------------------------------------------------------
# Ring check before the change
# ------------------------------------------------------------------------------

# The routed target check with its ring layers must fail on release 1.4.1,
# whose east and west sides are TopMetal1
.PHONY: check-ring-before
check-ring-before: $(R142_LAST).odb
	@mkdir -p $(CI_OUT)
	CHECK_ROUTED=1 CHECK_RING=1 CHECK_DEF=$(R142_BASE_DEF) CHECK_FLOORPLAN_DEF=$(FLOW_FILE_floorplan).def $(PNR) \
	    -log $(CI_OUT)/check_ring_before.log $(FLOW_CHECK) > $(CI_OUT)/check_ring_before.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^(MISS|ok   ring|targets:)' $(CI_OUT)/check_ring_before.out; \
	    if [ $$status = 1 ] && [ "$$(grep -c '^MISS ring: V[DS][DS] \(east\|west\) side on TopMetal1' $(CI_OUT)/check_ring_before.out)" = 4 ] \
	         && [ "$$(grep -c '^MISS' $(CI_OUT)/check_ring_before.out)" = 4 ]; then \
	        echo "ring check on release 1.4.1: failed as it must, on its four TopMetal1 sides"; \
	    else echo "ring check on release 1.4.1: not caught as it must be (exit $$status)"; exit 1; fi
