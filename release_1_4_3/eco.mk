# ==============================================================================
# eco.mk : release 1.4.3's metal-only ECO on release 1.4.2's layout
# ==============================================================================

R143_OUT      := build/r143
R143_FLOW     := $(R143_OUT)/flow
R143_LAST     := $(R143_FLOW)/16_bist_end
R143_WORK     := $(R143_FLOW)/eco
R143_BASE     := build/r142/flow/15_ring
R143_BASE_DEF := build/r142/flow/final.def

R143_SCRIPTS  := release_1_4_3/flow/eco_edit.tcl release_1_4/flow/held_wires.tcl release_1_4/flow/route_held.tcl \
                 release_1_4/flow/check_held.tcl release_1_4/flow/finish.tcl release_1_3/flow/extract.tcl \
                 scripts/def_splice.py scripts/layout_map.py

# Nets of release 1.4.2's routed design that the edit reads: the BIST
# phase end as it stands, lane 0's solve and the rest of its work beyond the
# pipeline, and lane 1's idle of the same and of its pipeline and solve. The
# edit checks the registers that each depends on.
R143_NETS     := ECO_PHASE_END=_04495_ ECO_LANE0_SOLVE=_01428_ ECO_LANE0_REST=_01431_ \
                 ECO_LANE1_REST=_01443_ ECO_LANE1_PIPELINE=_01451_
R143_SETTINGS  = $(R143_NETS) threads=$(THREADS)

R143_LISTS     = HELD_ROUTE_NETS=$(R143_WORK)/route_nets.txt HELD_PRUNE_NETS=$(R143_WORK)/prune_nets.txt \
                 HELD_EXTEND_NETS=$(R143_WORK)/extend_nets.txt
R143_SPLICE    = python3 scripts/def_splice.py --input $(R143_WORK)/edit.def --tech-lef $(TECH_LEF) \
                 --route-nets $(R143_WORK)/route_nets.txt --prune-nets $(R143_WORK)/prune_nets.txt

# ------------------------------------------------------------------------------
# Edit, route, splice and check
# ------------------------------------------------------------------------------

# The base is release 1.4.2's ring stage as it stands in build/r142/flow.
# Its content, not its date, redoes the stage.
$(R143_LAST).stamp: FORCE
	@test -s $(R143_BASE).odb -a -s $(R143_BASE_DEF) || { echo "$(R143_BASE).odb: build release 1.4.2 first"; exit 1; }
	$(call stamp,$(R143_SCRIPTS) release_1_4_3/eco.mk $(R143_BASE).odb $(R143_BASE_DEF) $(TOOL_FILES),$(R143_SETTINGS))

# Four spare gates end the BIST phase only once both lanes hold no beam,
# solve or result. The touched nets are routed with every other wire held
# and spliced into release 1.4.2's DEF; a router marker, a failed splice or
# a failed check stops the stage.
$(R143_LAST).odb: $(R143_LAST).stamp
	@rm -rf $(R143_WORK); mkdir -p $(R143_WORK)
	ECO_BASE_DB=$(R143_BASE).odb $(R143_NETS) ECO_TABLE=$(R143_FLOW)/moves.txt \
	HELD_DEF_IN=$(R143_WORK)/edit.def $(R143_LISTS) $(PNR) -log $(R143_WORK)/edit.log release_1_4_3/flow/eco_edit.tcl > $(R143_WORK)/edit.out 2>&1 \
	    || { grep -E 'ECO-ERROR|ERROR|^Error' $(R143_WORK)/edit.out | tail -20; exit 1; }
	@grep -E '^(net|spares|nets|dont_touch)' $(R143_WORK)/edit.out
	@cat $(R143_FLOW)/moves.txt
	start=$$(date +%s%N); \
	HELD_DEF_IN=$(R143_WORK)/edit.def HELD_DEF_OUT=$(R143_WORK)/scratch.def HELD_THREADS=$(THREADS) $(R143_LISTS) \
	    $(PNR) -log $(R143_WORK)/route_held.log release_1_4/flow/route_held.tcl > $(R143_WORK)/route_held.out 2>&1 \
	    || { grep -E 'ERROR|held:' $(R143_WORK)/route_held.out | tail -30; exit 1; }; \
	echo "held route: $$(( ($$(date +%s%N) - start) / 1000000 )) ms at $(THREADS) threads"
	@grep -E '^(held:|  )' $(R143_WORK)/route_held.out | grep -v -E '^held: pruned|^  +(Metal[0-9] +(Hor|Ver)|[0-9-])'
	$(R143_SPLICE) --scratch $(R143_WORK)/scratch.def --extend-nets $(R143_WORK)/extend_nets.txt \
	    --reference $(R143_BASE_DEF) --output $(R143_FLOW)/final.def.new > $(R143_WORK)/splice.txt \
	    || { grep -E 'FAIL|ERROR' $(R143_WORK)/splice.txt | tail -20; exit 1; }
	@grep -v -E '^splice: touched [^ ]+:' $(R143_WORK)/splice.txt
	CHECK_DEF=$(R143_FLOW)/final.def.new $(R143_LISTS) $(PNR) -log $(R143_WORK)/check_held.log \
	    release_1_4/flow/check_held.tcl > $(R143_WORK)/check_held.out 2>&1 \
	    || { grep -E '^(check|CHECK)' $(R143_WORK)/check_held.out | tail -20; exit 1; }
	@grep -E '^check' $(R143_WORK)/check_held.out | tail -3
	mv $(R143_FLOW)/final.def.new $(R143_FLOW)/final.def
	FINISH_DEF=$(R143_FLOW)/final.def FINISH_KEEP="spare_*" FINISH_DB=$(R143_LAST).odb.new FINISH_NETLIST=$(R143_FLOW)/final.v \
	    $(PNR) -log $(R143_FLOW)/finish.log release_1_4/flow/finish.tcl > $(R143_FLOW)/finish.out 2>&1 \
	    || { grep -E 'ERROR|^Error' $(R143_FLOW)/finish.out | tail -20; exit 1; }
	EXTRACT_DEF=$(R143_FLOW)/final.def EXTRACT_SPEF=$(R143_FLOW)/final.spef $(VIEWER) -log $(R143_FLOW)/extract.log \
	    release_1_3/flow/extract.tcl > $(R143_FLOW)/extract.out 2>&1 || { tail -20 $(R143_FLOW)/extract.out; exit 1; }
	cp $(dir $(R143_BASE))scan_chains.rpt $(R143_FLOW)/scan_chains.rpt
	cat $(R143_WORK)/route_nets.txt $(R143_WORK)/prune_nets.txt $(R143_WORK)/extend_nets.txt > $(R143_WORK)/touched_nets.txt
	python3 scripts/layout_map.py --def $(R143_FLOW)/final.def --lef $(SC_LEF) $(IO_LEFS) $(MACRO_LEFS) \
	    --out $(R143_FLOW)/eco_wiring.png --um-per-pixel 5 --highlight $(R143_WORK)/touched_nets.txt \
	    $$(awk 'NR > 1 { print "--mark", $$5 }' $(R143_FLOW)/moves.txt | sort -u)
	cp $(R143_FLOW)/final.def $(R143_LAST).def
	mv $(R143_LAST).odb.new $@
	$(call picture,$(R143_LAST).def,$(R143_LAST).png)

.PHONY: eco-bist-end eco-bist-end-bad
eco-bist-end: $(R143_LAST).odb

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# Lane 1's nets given for lane 0's must fail the edit's check of the
# registers behind each net, before anything is written
R143_BAD := $(R143_WORK)/bad

eco-bist-end-bad: $(R143_LAST).odb
	@rm -rf $(R143_BAD); mkdir -p $(R143_BAD)
	ECO_BASE_DB=$(R143_BASE).odb $(R143_NETS) ECO_LANE0_REST=_01443_ ECO_TABLE=$(R143_BAD)/moves.txt \
	HELD_DEF_IN=$(R143_BAD)/edit.def HELD_ROUTE_NETS=$(R143_BAD)/route.txt HELD_PRUNE_NETS=$(R143_BAD)/prune.txt \
	HELD_EXTEND_NETS=$(R143_BAD)/extend.txt \
	    $(PNR) -log $(R143_BAD)/edit.log release_1_4_3/flow/eco_edit.tcl > $(R143_BAD)/edit.out 2>&1 \
	    && status=0 || status=$$?; \
	    grep -E 'ECO-ERROR' $(R143_BAD)/edit.out | head -2; \
	    if [ $$status = 1 ] && grep -q 'ECO-ERROR net _01443_ (lane0_rest) depends on' $(R143_BAD)/edit.out \
	         && [ ! -e $(R143_BAD)/edit.def ]; then \
	        echo "edit with lane 1's net for lane 0's: failed as it must"; \
	    else echo "edit with lane 1's net for lane 0's: not caught (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Rule check
# ------------------------------------------------------------------------------

# The detailed router's own checker on release 1.4.2's DEF and on the ECO's;
# the ECO's must add no marker and have none on a touched net
.PHONY: eco-bist-end-drc
eco-bist-end-drc: $(R143_LAST).odb
	DRC_DEF=$(R143_BASE_DEF) DRC_REPORT=$(R143_WORK)/drc_base.rpt DRC_COUNT_ONLY=1 HELD_THREADS=$(THREADS) \
	    $(R143_LISTS) $(VIEWER) -log $(R143_WORK)/drc_base.log release_1_4/flow/drc_held.tcl \
	    > $(R143_WORK)/drc_base.out 2>&1 || { tail -5 $(R143_WORK)/drc_base.out; exit 1; }
	@grep -E '^drc: [0-9]' $(R143_WORK)/drc_base.out
	DRC_DEF=$(R143_FLOW)/final.def DRC_REPORT=$(R143_WORK)/drc.rpt DRC_BASE_REPORT=$(R143_WORK)/drc_base.rpt \
	    HELD_THREADS=$(THREADS) $(R143_LISTS) $(VIEWER) -log $(R143_WORK)/drc.log release_1_4/flow/drc_held.tcl \
	    > $(R143_WORK)/drc.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^drc:' $(R143_WORK)/drc.out; exit $$status
