# ==============================================================================
# checks.mk : own checks of the chip in the simulator and on the layout
# ==============================================================================

.PHONY: check-reset-x check-reset-x-bad check-scan-flush check-scan-flush-bad \
        check-bist-netlist check-bist-netlist-bad check-bist-netlist-bridge-bad \
        check-output-phase check-output-phase-bad

CHECKS_OUT   := build/checks
CHECK_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS  = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CHECK_SIM     = $(SIM) sim +define+FUNCTIONAL --threads $(THREADS)

# Sources of the checks. CHECK_ROOT, with its trailing slash, points them at
# a copy of rtl/, tb/ and tests/, and DESIGN_JSON at that copy's design file.
CHECK_ROOT  ?=
CHECK_RTL   ?= $(sort $(wildcard $(CHECK_ROOT)rtl/*.sv))
DESIGN_JSON ?= design.json

# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------

# $(call check_inputs,FILES)
define check_inputs
	@for file in $(1); do [ -s $$file ] || { echo "missing input $$file" >&2; exit 1; }; done
endef

# $(call check_sim,FOLDER,TOP,FILES,OPTIONS): runs in FOLDER and keeps the
# exit code and the seconds taken beside the log
define check_sim
	@mkdir -p $(1)
	@rm -f $(1)/sim.log $(1)/status.txt $(1)/seconds.txt
	cd $(1) && start=$$(date +%s) && { $(CHECK_SIM) $(4) --top $(2) $(abspath $(3)) > sim.log 2>&1 \
	    && status=0 || status=$$?; } && echo $$status > status.txt && echo $$(( $$(date +%s) - start )) > seconds.txt
endef

# $(call check_verdict,FOLDER,TOP): passes only on exit 0 with the pass line
# and no miss in the log
define check_verdict
	@grep -E 'MISS|FAILED|rror' $(1)/sim.log | grep -v -i warning | head -30 || true
	@status=$$(cat $(1)/status.txt); \
	 if [ "$$status" = 0 ] && grep -q '^$(2) PASSED' $(1)/sim.log && ! grep -q 'MISS' $(1)/sim.log; then \
	     echo "$(2): pass in $$(cat $(1)/seconds.txt) s ($$(grep '^$(2) PASSED' $(1)/sim.log))"; \
	 else \
	     echo "$(2): FAIL, exit $$status after $$(cat $(1)/seconds.txt) s, log $(1)/sim.log"; exit 1; \
	 fi
endef

# $(call check_catches,FOLDER,TOP,PATTERN): a check on a bad input passes only
# when the testbench fails with the miss that PATTERN names
define check_catches
	@status=$$(cat $(1)/status.txt); \
	 grep -E 'MISS|FAILED|unknown after reset' $(1)/sim.log | head -10 || true; \
	 if [ "$$status" != 0 ] && ! grep -q '^$(2) PASSED' $(1)/sim.log && grep -qE '$(3)' $(1)/sim.log; then \
	     echo "$(2) on the bad input: failed as it must (exit $$status)"; \
	 else \
	     echo "$(2) on the bad input: not caught (exit $$status)"; exit 1; \
	 fi
endef

# ------------------------------------------------------------------------------
# Reset from an unknown state, on the RTL
# ------------------------------------------------------------------------------

RESET_X_TB  := $(CHECK_ROOT)tests/checks/reset_x_tb.sv
RESET_X_BAD := $(CHECKS_OUT)/reset_x_bad/bdp_core_regs.sv

check-reset-x:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(RESET_X_TB))
	$(call check_sim,$(CHECKS_OUT)/reset_x,reset_x_tb,$(CHECK_MODELS) $(CHECK_RTL) $(RESET_X_TB),)
	$(call check_verdict,$(CHECKS_OUT)/reset_x,reset_x_tb)

# The FIFO overflow flag, status[4], loses its reset in a copy of its file
check-reset-x-bad:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(RESET_X_TB))
	@mkdir -p $(dir $(RESET_X_BAD))
	sed '0,/overflow_flag <= 1.b0;/{//d}' $(CHECK_ROOT)rtl/bdp_core_regs.sv > $(RESET_X_BAD)
	! cmp -s $(CHECK_ROOT)rtl/bdp_core_regs.sv $(RESET_X_BAD)
	$(call check_sim,$(CHECKS_OUT)/reset_x_bad,reset_x_tb,$(CHECK_MODELS) \
	    $(filter-out $(CHECK_ROOT)rtl/bdp_core_regs.sv,$(CHECK_RTL)) $(RESET_X_BAD) $(RESET_X_TB),)
	$(call check_catches,$(CHECKS_OUT)/reset_x_bad,reset_x_tb,unknown after reset: status\[4\])

# ------------------------------------------------------------------------------
# Phase of the frame outputs, on the RTL
# ------------------------------------------------------------------------------

# The check that the frame outputs change only at core edges at which out_clk
# falls (tb/bdp_output_phase_checks.sv) runs in the chip bench. A copy of the
# framer moves its words to the other phase, and one short bench run on it
# must stop at that check.
OUTPUT_PHASE_OUT    := $(CHECKS_OUT)/output_phase
OUTPUT_PHASE_FRAMER := $(OUTPUT_PHASE_OUT)/bdp_framer.sv
OUTPUT_PHASE_BIND   := $(OUTPUT_PHASE_OUT)/bind.sv
OUTPUT_PHASE_BENCH   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
OUTPUT_PHASE_RUN    := +test=ping +seed=1

# The sign-off command refuses a bind in the bench itself, so the check is
# bound here for as long as the bench top does not instantiate it
define output_phase_bind
	@mkdir -p $(OUTPUT_PHASE_OUT)
	@if grep -qE '^\s*bdp_output_phase_checks\b' $(CHECK_ROOT)tb/bdp_chip_tb.sv; then : > $(OUTPUT_PHASE_BIND); \
	 else echo 'bind bdp_chip_tb bdp_output_phase_checks u_output_phase_checks (.*);' > $(OUTPUT_PHASE_BIND); fi
endef

# $(call output_phase_verdict,FOLDER): exit 0, the bench's pass line, and
# changes of the outputs seen, none of them at the wrong phase
define output_phase_verdict
	@grep -E '^(BENCH|output phase)' $(1)/sim.log || true
	@status=$$(cat $(1)/status.txt); \
	 if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $(1)/sim.log \
	        && grep -qE '^output phase: [1-9][0-9]* changes .*, 0 not as out_clk fell' $(1)/sim.log; then \
	     echo "output phase check on the RTL: pass in $$(cat $(1)/seconds.txt) s"; \
	 else \
	     echo "output phase check on the RTL: FAIL, exit $$status, log $(1)/sim.log"; exit 1; \
	 fi
endef

check-output-phase:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(OUTPUT_PHASE_BENCH))
	$(output_phase_bind)
	$(call check_sim,$(OUTPUT_PHASE_OUT)/good,bdp_chip_tb,$(CHECK_MODELS) $(CHECK_RTL) \
	    $(OUTPUT_PHASE_BENCH) $(OUTPUT_PHASE_BIND),$(OUTPUT_PHASE_RUN))
	$(call output_phase_verdict,$(OUTPUT_PHASE_OUT)/good)

check-output-phase-bad:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(OUTPUT_PHASE_BENCH))
	$(output_phase_bind)
	python3 $(CHECK_ROOT)tests/cases/output_phase_bad.py $(CHECK_ROOT)rtl/bdp_framer.sv $(OUTPUT_PHASE_FRAMER)
	$(call check_sim,$(OUTPUT_PHASE_OUT)/bad,bdp_chip_tb,$(CHECK_MODELS) $(filter-out $(CHECK_ROOT)rtl/bdp_framer.sv,$(CHECK_RTL)) \
	    $(OUTPUT_PHASE_FRAMER) $(OUTPUT_PHASE_BENCH) $(OUTPUT_PHASE_BIND),$(OUTPUT_PHASE_RUN))
	@grep -E '^(BENCH|output phase)' $(OUTPUT_PHASE_OUT)/bad/sim.log || true
	$(call check_catches,$(OUTPUT_PHASE_OUT)/bad,bdp_chip_tb,changed at a core edge at which out_clk did not fall)

# ------------------------------------------------------------------------------
# Scan flush, on the placed netlist
# ------------------------------------------------------------------------------

SCAN_FLUSH_DB      ?= $(PLACED_DB)
SCAN_FLUSH_CHAINS  ?= $(dir $(SCAN_FLUSH_DB))scan_chains.rpt
SCAN_FLUSH_OUT     := $(CHECKS_OUT)/scan_flush
SCAN_FLUSH_NETLIST := $(SCAN_FLUSH_OUT)/$(TOP).placed.v
SCAN_FLUSH_TB      := $(CHECK_ROOT)tests/checks/scan_flush_tb.sv
SCAN_FLUSH_COUNT   := 8

# The netlist is written again whenever the database is newer. Chain lengths
# come from the stitching report, and a report without exactly one line of
# digits for each chain stops the check.
define scan_flush_prepare
	$(call check_inputs,$(CHECK_MODELS) $(SCAN_FLUSH_DB) $(SCAN_FLUSH_CHAINS) $(SCAN_FLUSH_TB))
	@mkdir -p $(SCAN_FLUSH_OUT)
	@if [ ! -s $(SCAN_FLUSH_NETLIST) ] || [ $(SCAN_FLUSH_DB) -nt $(SCAN_FLUSH_NETLIST) ]; then \
	     echo "writing $(SCAN_FLUSH_NETLIST) from $(SCAN_FLUSH_DB)"; \
	     PLACED_DB=$(SCAN_FLUSH_DB) PLACED_NETLIST=$(SCAN_FLUSH_NETLIST) $(PNR) -log $(SCAN_FLUSH_NETLIST).log \
	         tools/write_netlist.tcl > $(SCAN_FLUSH_NETLIST).out 2>&1 || { tail -20 $(SCAN_FLUSH_NETLIST).out; exit 1; }; \
	 fi
	@awk 'NR > 1 && NF > 0 { if ($$1 !~ /^[0-9]+$$/ || $$4 !~ /^[0-9]+$$/) { print "unparsed: " $$0 > "/dev/stderr"; exit 1 } \
	      if ($$1 in seen) { print "chain " $$1 " listed twice" > "/dev/stderr"; exit 1 } seen[$$1] = 1; \
	      printf "+chain_length_%d=%d\n", $$1, $$4 }' $(SCAN_FLUSH_CHAINS) > $(SCAN_FLUSH_OUT)/lengths.f
	@[ $$(wc -l < $(SCAN_FLUSH_OUT)/lengths.f) -eq $(SCAN_FLUSH_COUNT) ] \
	    || { echo "$(SCAN_FLUSH_CHAINS) lists $$(wc -l < $(SCAN_FLUSH_OUT)/lengths.f) chains, not $(SCAN_FLUSH_COUNT)" >&2; exit 1; }
	@for chain in $$(seq 0 $$(( $(SCAN_FLUSH_COUNT) - 1 ))); do \
	     grep -q "^+chain_length_$$chain=" $(SCAN_FLUSH_OUT)/lengths.f || { echo "chain $$chain missing from $(SCAN_FLUSH_CHAINS)" >&2; exit 1; }; \
	 done
endef

check-scan-flush:
	$(scan_flush_prepare)
	$(call check_sim,$(SCAN_FLUSH_OUT)/run,scan_flush_tb,$(CHECK_MODELS) $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_TB),\
	    -nospecify -f $(abspath $(SCAN_FLUSH_OUT)/lengths.f))
	$(call check_verdict,$(SCAN_FLUSH_OUT)/run,scan_flush_tb)

# Chain 3 is cut 400 flops ahead of its output in a copy of the netlist
SCAN_FLUSH_CUT := $(SCAN_FLUSH_OUT)/bad/$(TOP).cut.v

check-scan-flush-bad:
	$(scan_flush_prepare)
	@mkdir -p $(dir $(SCAN_FLUSH_CUT))
	python3 $(CHECK_ROOT)tests/checks/cut_scan_link.py $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_CUT) 3 400
	$(call check_sim,$(SCAN_FLUSH_OUT)/bad,scan_flush_tb,$(CHECK_MODELS) $(SCAN_FLUSH_CUT) $(SCAN_FLUSH_TB),\
	    -nospecify -f $(abspath $(SCAN_FLUSH_OUT)/lengths.f))
	$(call check_catches,$(SCAN_FLUSH_OUT)/bad,scan_flush_tb,MISS chain 3:)

# ------------------------------------------------------------------------------
# Memory BIST, on the final netlist
# ------------------------------------------------------------------------------

BIST_NETLIST_DB  ?= $(FLOW_OUT)/12_eco.odb
BIST_NETLIST_OUT ?= $(CHECKS_OUT)/bist_netlist
BIST_NETLIST      = $(BIST_NETLIST_OUT)/$(TOP).final.v
BIST_BENCH       := $(CHECK_ROOT)tb/bdp_model_pkg.sv $(CHECK_ROOT)tb/bdp_output_phase_checks.sv $(CHECK_ROOT)tb/bdp_chip_tb.sv
BIST_RUN         := +test=bist

# The netlist is written again whenever the database differs from the one it
# was written from, by path or content. The run takes its plusargs from
# design.json, with the first clock's period added last as the bench runs do.
define bist_netlist_prepare
	$(call check_inputs,$(CHECK_MODELS) $(BIST_NETLIST_DB) $(BIST_BENCH) $(DESIGN_JSON))
	@mkdir -p $(BIST_NETLIST_OUT)
	@source="$$(realpath $(BIST_NETLIST_DB)) $$(sha256sum < $(BIST_NETLIST_DB) | cut -c1-64)"; \
	 if [ ! -s $(BIST_NETLIST) ] || [ "$$source" != "$$(cat $(BIST_NETLIST).source 2>/dev/null)" ]; then \
	     echo "writing $(BIST_NETLIST) from $(BIST_NETLIST_DB)"; \
	     rm -f $(BIST_NETLIST) $(BIST_NETLIST).source; \
	     PLACED_DB=$(BIST_NETLIST_DB) PLACED_NETLIST=$(BIST_NETLIST) $(PNR) -log $(BIST_NETLIST).log \
	         tools/write_netlist.tcl > $(BIST_NETLIST).out 2>&1 || { tail -20 $(BIST_NETLIST).out; exit 1; }; \
	     [ -s $(BIST_NETLIST) ] || { echo "no netlist written from $(BIST_NETLIST_DB)" >&2; exit 1; }; \
	     echo "$$source" > $(BIST_NETLIST).source; \
	 fi
	@python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	    runs = [run for run in design["bench"]["plusargs"] if "$(BIST_RUN)" in run.split()]; \
	    len(runs) == 1 or sys.exit("design.json has %d bench runs with $(BIST_RUN), not one" % len(runs)); \
	    print("\n".join(runs[0].split() + ["+period_ns=%s" % design["clocks"][0]["period_ns"]]))' \
	    > $(BIST_NETLIST_OUT)/plusargs.f
endef

BIST_NETLIST_SIM = -nospecify --build-threads $(THREADS) -f $(abspath $(BIST_NETLIST_OUT)/plusargs.f)

check-bist-netlist:
	$(bist_netlist_prepare)
	$(call check_sim,$(BIST_NETLIST_OUT)/run,bdp_chip_tb,$(CHECK_MODELS) $(BIST_NETLIST) $(BIST_BENCH),$(BIST_NETLIST_SIM))
	@log=$(BIST_NETLIST_OUT)/run/sim.log; status=$$(cat $(BIST_NETLIST_OUT)/run/status.txt); \
	 grep -E '^(ERROR|BENCH)|BIST done' $$log | head -30 || true; \
	 if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$log && grep -q 'BIST done after' $$log \
	        && ! grep -qE '^ERROR|BENCH FAIL' $$log; then \
	     echo "bdp_chip_tb $(BIST_RUN) on $(BIST_NETLIST): pass in $$(cat $(BIST_NETLIST_OUT)/run/seconds.txt) s"; \
	 else \
	     echo "bdp_chip_tb $(BIST_RUN) on $(BIST_NETLIST): FAIL, exit $$status, log $$log"; exit 1; \
	 fi

# A data output of one history bank is stuck at 0 in a copy of the netlist,
# so the BIST must fail and clear exactly that bank's pass bit
BIST_BAD_BANK    := 4
BIST_BAD_BIT     := 37
BIST_BAD_NETLIST  = $(BIST_NETLIST_OUT)/bad/$(TOP).stuck.v
BIST_BAD_PASS     = $(shell printf '%08x' $$(( 0x3fff & ~(1 << $(BIST_BAD_BANK)) )))

check-bist-netlist-bad:
	$(bist_netlist_prepare)
	@mkdir -p $(dir $(BIST_BAD_NETLIST))
	python3 $(CHECK_ROOT)tests/cases/bist_stuck_dout.py $(BIST_NETLIST) $(BIST_BAD_NETLIST) $(BIST_BAD_BANK) $(BIST_BAD_BIT) 0
	! cmp -s $(BIST_NETLIST) $(BIST_BAD_NETLIST)
	$(call check_sim,$(BIST_NETLIST_OUT)/bad,bdp_chip_tb,$(CHECK_MODELS) $(BIST_BAD_NETLIST) $(BIST_BENCH),$(BIST_NETLIST_SIM))
	@grep -E '^ERROR' $(BIST_NETLIST_OUT)/bad/sim.log | head -10 || true
	$(call check_catches,$(BIST_NETLIST_OUT)/bad,bdp_chip_tb,first BIST: BIST failed$$)
	$(call check_catches,$(BIST_NETLIST_OUT)/bad,bdp_chip_tb,first BIST: BIST register 0x$(BIST_BAD_PASS)$$)

# Data outputs 10 and 11 of one history bank read as the AND of the two in a
# copy of the netlist. Solid backgrounds write both bits equal, so only the
# checkerboard pass finds the bridge, and it must clear exactly that bank's
# pass bit.
BIST_BRIDGE_BANK    := 9
BIST_BRIDGE_BIT     := 10
BIST_BRIDGE_NETLIST  = $(BIST_NETLIST_OUT)/bridge/$(TOP).bridge.v
BIST_BRIDGE_PASS     = $(shell printf '%08x' $$(( 0x3fff & ~(1 << $(BIST_BRIDGE_BANK)) )))

check-bist-netlist-bridge-bad:
	$(bist_netlist_prepare)
	@mkdir -p $(dir $(BIST_BRIDGE_NETLIST))
	python3 $(CHECK_ROOT)tests/cases/bist_bridge.py $(BIST_NETLIST) $(BIST_BRIDGE_NETLIST) $(BIST_BRIDGE_BANK) $(BIST_BRIDGE_BIT) and
	! cmp -s $(BIST_NETLIST) $(BIST_BRIDGE_NETLIST)
	$(call check_sim,$(BIST_NETLIST_OUT)/bridge,bdp_chip_tb,$(CHECK_MODELS) $(BIST_BRIDGE_NETLIST) $(BIST_BENCH),$(BIST_NETLIST_SIM))
	@grep -E '^ERROR' $(BIST_NETLIST_OUT)/bridge/sim.log | head -10 || true
	$(call check_catches,$(BIST_NETLIST_OUT)/bridge,bdp_chip_tb,first BIST: BIST failed$$)
	$(call check_catches,$(BIST_NETLIST_OUT)/bridge,bdp_chip_tb,first BIST: BIST register 0x$(BIST_BRIDGE_PASS)$$)

# ------------------------------------------------------------------------------
# Memory BIST, on the final netlist with the routed delays
# ------------------------------------------------------------------------------

.PHONY: check-bist-sdf-slow check-bist-sdf-fast check-bist-sdf-bad-slow check-bist-sdf-bad-fast \
        check-bist-sdf-bridge-bad-slow check-bist-sdf-bridge-bad-fast check-bist-sdf-timing-bad

# The run of check-bist-netlist with the SDF of one corner of the hand-off
# views, written from the same database: the slow corner's maximum delays and
# the fast corner's minimum, timing checks on
BIST_SDF_OUT           = $(BIST_NETLIST_OUT)/sdf
BIST_SDF_VIEWS         = $(BIST_SDF_OUT)/views
BIST_SDF_SCOPE        := bdp_chip_tb.dut
BIST_SDF_CORNER_slow  := slow_1p08V_125C
BIST_SDF_CORNER_fast  := fast_1p32V_m40C
BIST_SDF_DELAYS_slow  := max
BIST_SDF_DELAYS_fast  := min

# Windows of clock-to-output at the pins, in ns after the launching edge.
# Core outputs: the routed runs change them 6.3 to 10.2 ns after the edge at
# the slow corner and 2.5 to 4.3 ns at the fast one; the windows keep over a
# nanosecond to either side, and the slow one ends at the constraints' 12 ns.
# The ring output settles within 12 ns of its edge by the constraints.
BIST_SDF_WINDOWS_slow := +output_window_ns=5.0:12.0 +ring_window_ns=0.0:12.0
BIST_SDF_WINDOWS_fast := +output_window_ns=1.2:6.0 +ring_window_ns=0.0:12.0

# The bench holds every reset low for its first twelve ring periods, about
# 600 ns, while the netlist settles from its unknown start
BIST_SDF_SETTLE_NS    := 500
BIST_SDF_SYNCHRONIZER := /stage\[0\]

# $(call bist_sdf_prepare,CORNER): the netlist, the corner's views from
# BIST_NETLIST_DB, made again when the database differs by path or content,
# and the SDF without the wires to cells that the netlist leaves out
define bist_sdf_prepare
	$(bist_netlist_prepare)
	@mkdir -p $(BIST_SDF_VIEWS) $(BIST_SDF_OUT)/$(1)
	@source="$$(cat $(BIST_NETLIST).source)"; \
	 if [ "$$source" != "$$(cat $(BIST_SDF_VIEWS)/source.txt 2>/dev/null)" ]; then \
	     rm -rf $(BIST_SDF_VIEWS); mkdir -p $(BIST_SDF_VIEWS); echo "$$source" > $(BIST_SDF_VIEWS)/source.txt; \
	 fi
	$(MAKE) --no-print-directory VIEWS_DB=$(BIST_NETLIST_DB) VIEWS_OUT=$(BIST_SDF_VIEWS) \
	    $(BIST_SDF_VIEWS)/$(TOP)_$(BIST_SDF_CORNER_$(1)).sdf
	python3 scripts/sdf_subset.py --sdf $(BIST_SDF_VIEWS)/$(TOP)_$(BIST_SDF_CORNER_$(1)).sdf \
	    --netlist $(BIST_NETLIST) --out $(BIST_SDF_OUT)/$(1)/$(TOP).sdf
endef

# $(call bist_sdf_run,FOLDER,NETLIST,CORNER,SDF)
define bist_sdf_run
	@rm -f $(1)/tchk.rpt
	$(call check_sim,$(1),bdp_chip_tb,$(CHECK_MODELS) $(2) $(BIST_BENCH),--build-threads $(THREADS) \
	    -f $(abspath $(BIST_NETLIST_OUT)/plusargs.f) $(BIST_SDF_WINDOWS_$(3)) \
	    -sdf $(BIST_SDF_DELAYS_$(3)):$(BIST_SDF_SCOPE)=$(abspath $(4)) -sdf_port_wires \
	    -tchk_report $(abspath $(1))/tchk.rpt)
endef

# $(call bist_sdf_annotated,FOLDER,SDF): the annotation summary must count
# every cell, path, wire and check of the file as applied, with nothing
# skipped or unparsed and every macro matched
define bist_sdf_annotated
	@log=$(1)/sim.log; sdf=$(abspath $(2)); \
	 summary=$$(grep -F "[sdf] $$sdf " $$log || true); \
	 echo "$${summary#*scope $(BIST_SDF_SCOPE)): }" | sed 's/; bus order:.*//'; \
	 if [ "$$(grep -cF "[sdf] $$sdf " $$log)" = 1 ] && ! grep -qF "$$sdf: " $$log \
	        && echo "$$summary" | grep -qE 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied(, 0 unresolved)?\); TIMINGCHECK ([0-9]+) \(\5 applied\);' \
	        && echo "$$summary" | grep -qE 'skipped constructs 0; parse errors 0;' \
	        && echo "$$summary" | grep -qE 'macro shells: ([1-9][0-9]*)/\1 matched'; then \
	     echo "SDF annotation: every entry of $(2) applied"; \
	 else \
	     grep -F "$$sdf" $$log | grep -v '^\[sdf\]' | head -5; \
	     echo "SDF annotation: FAIL, not every entry of $(2) applied, log $$log"; exit 1; \
	 fi
endef

# $(call bist_sdf_timing,FOLDER,CORNER,SDF): tools/timing_checks.py gives the
# classes of the report's violations and fails on a real one. The runs hold
# scan_en low, so no check can break at a scan enable pin.
BIST_SDF_TIMING_OPTIONS ?=
define bist_sdf_timing
	python3 tools/timing_checks.py --report $(1)/tchk.rpt --log $(1)/sim.log --sdf $(3) \
	    --select $(BIST_SDF_DELAYS_$(2)) --scope $(BIST_SDF_SCOPE) --settle-ns $(BIST_SDF_SETTLE_NS) \
	    --synchronizer '$(BIST_SDF_SYNCHRONIZER)' --held SCE $(BIST_SDF_TIMING_OPTIONS) --out $(1)/timing_checks.txt
endef

# $(call bist_sdf_check,CORNER): the bench's pass line and exit 0, all of the
# file applied and no real timing-check violation; each part is judged even
# when one before it failed
define bist_sdf_check
	$(call bist_sdf_prepare,$(1))
	$(call bist_sdf_run,$(BIST_SDF_OUT)/$(1)/run,$(BIST_NETLIST),$(1),$(BIST_SDF_OUT)/$(1)/$(TOP).sdf)
	@folder=$(BIST_SDF_OUT)/$(1)/run; failed=0; \
	 $(MAKE) --no-print-directory -s bist-sdf-verdict BIST_SDF_FOLDER=$$folder BIST_SDF_AT=$(1) || failed=1; \
	 if [ $$failed = 0 ]; then echo "bdp_chip_tb $(BIST_RUN) on $(BIST_NETLIST), $(1) corner SDF: pass in $$(cat $$folder/seconds.txt) s"; \
	 else echo "bdp_chip_tb $(BIST_RUN) on $(BIST_NETLIST), $(1) corner SDF: FAIL, log $$folder/sim.log"; exit 1; fi
endef

# The three parts of one run's verdict, each one printed
.PHONY: bist-sdf-verdict bist-sdf-bench bist-sdf-annotation bist-sdf-timing
bist-sdf-verdict:
	@failed=0; for part in bist-sdf-bench bist-sdf-annotation bist-sdf-timing; do \
	     $(MAKE) --no-print-directory -s $$part || failed=1; \
	 done; exit $$failed

bist-sdf-bench:
	@log=$(BIST_SDF_FOLDER)/sim.log; status=$$(cat $(BIST_SDF_FOLDER)/status.txt); \
	 grep -E '^(ERROR|BENCH)|BIST done' $$log | head -20 || true; \
	 if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$log && grep -q 'BIST done after' $$log \
	        && ! grep -qE '^ERROR|BENCH FAIL' $$log; then echo "bench: pass"; \
	 else echo "bench: FAIL, exit $$status"; exit 1; fi

bist-sdf-annotation:
	$(call bist_sdf_annotated,$(BIST_SDF_FOLDER),$(BIST_SDF_OUT)/$(BIST_SDF_AT)/$(TOP).sdf)

bist-sdf-timing:
	@$(call bist_sdf_timing,$(BIST_SDF_FOLDER),$(BIST_SDF_AT),$(BIST_SDF_OUT)/$(BIST_SDF_AT)/$(TOP).sdf)

check-bist-sdf-slow:
	$(call bist_sdf_check,slow)

check-bist-sdf-fast:
	$(call bist_sdf_check,fast)

# $(call bist_sdf_catches,FOLDER,CORNER,BAD_NETLIST,PASS_REGISTER): a faulty
# netlist of check-bist-netlist-bad or -bridge-bad with the corner's delays;
# the BIST must clear exactly the faulty bank's pass bit. The bench reads
# bist_fail as bist_done rises, before bist_fail's later pad has switched, so
# its "BIST failed" miss is not asked for here.
define bist_sdf_catches
	$(call bist_sdf_run,$(1),$(3),$(2),$(BIST_SDF_OUT)/$(2)/$(TOP).sdf)
	@grep -E '^ERROR' $(1)/sim.log | head -10 || true
	$(call bist_sdf_annotated,$(1),$(BIST_SDF_OUT)/$(2)/$(TOP).sdf)
	$(call check_catches,$(1),bdp_chip_tb,first BIST: BIST register 0x$(4)$$)
endef

check-bist-sdf-bad-slow check-bist-sdf-bad-fast: check-bist-sdf-bad-%:
	$(call bist_sdf_prepare,$*)
	@mkdir -p $(dir $(BIST_BAD_NETLIST))
	python3 $(CHECK_ROOT)tests/cases/bist_stuck_dout.py $(BIST_NETLIST) $(BIST_BAD_NETLIST) $(BIST_BAD_BANK) $(BIST_BAD_BIT) 0
	$(call bist_sdf_catches,$(BIST_SDF_OUT)/$*/bad,$*,$(BIST_BAD_NETLIST),$(BIST_BAD_PASS))

check-bist-sdf-bridge-bad-slow check-bist-sdf-bridge-bad-fast: check-bist-sdf-bridge-bad-%:
	$(call bist_sdf_prepare,$*)
	@mkdir -p $(dir $(BIST_BRIDGE_NETLIST))
	python3 $(CHECK_ROOT)tests/cases/bist_bridge.py $(BIST_NETLIST) $(BIST_BRIDGE_NETLIST) $(BIST_BRIDGE_BANK) $(BIST_BRIDGE_BIT) and
	$(call bist_sdf_catches,$(BIST_SDF_OUT)/$*/bridge,$*,$(BIST_BRIDGE_NETLIST),$(BIST_BRIDGE_PASS))

# One collar's expected-data register needs 1 ns of hold on D in a copy of
# the fast corner's SDF, more than its path from the stage before it gives;
# the check must fail with a real violation there
BIST_SDF_HOLD_INSTANCE := u_core/u_mbist/g_hist_collar[0].u_collar/expected_2[0]$$_DFF_P_
BIST_SDF_HOLD_NS       := 1.0
BIST_SDF_HOLD_OUT       = $(BIST_SDF_OUT)/fast/hold

check-bist-sdf-timing-bad:
	$(call bist_sdf_prepare,fast)
	@mkdir -p $(BIST_SDF_HOLD_OUT)
	python3 $(CHECK_ROOT)tests/cases/sdf_hold_limit.py $(BIST_SDF_OUT)/fast/$(TOP).sdf $(BIST_SDF_HOLD_OUT)/$(TOP).sdf \
	    '$(BIST_SDF_HOLD_INSTANCE)' D $(BIST_SDF_HOLD_NS)
	$(call bist_sdf_run,$(BIST_SDF_HOLD_OUT)/run,$(BIST_NETLIST),fast,$(BIST_SDF_HOLD_OUT)/$(TOP).sdf)
	@$(call bist_sdf_timing,$(BIST_SDF_HOLD_OUT)/run,fast,$(BIST_SDF_HOLD_OUT)/$(TOP).sdf) \
	    > $(BIST_SDF_HOLD_OUT)/timing.out && status=0 || status=$$?; cat $(BIST_SDF_HOLD_OUT)/timing.out; \
	 if [ $$status = 1 ] && grep -qF 'MISS real' $(BIST_SDF_HOLD_OUT)/timing.out \
	        && grep '^MISS real' $(BIST_SDF_HOLD_OUT)/timing.out | grep -qF '$(BIST_SDF_HOLD_INSTANCE)'; then \
	     echo 'timing checks on the bad input: failed as they must, at $(BIST_SDF_HOLD_INSTANCE)'; \
	 else echo "timing checks on the bad input: not caught (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Clock insertion and skew, on the routed layout
# ------------------------------------------------------------------------------

.PHONY: check-clock check-clock-bad

CLOCK_DB          ?= build/flow/12_eco.odb
CLOCK_SPEF_slow   ?= build/flow/final_slow.spef
CLOCK_SPEF_fast   ?= build/flow/final_fast.spef
CLOCK_PARASITICS  ?= spef
CLOCK_SCRIPT      := flow/check_clock.tcl
CLOCK_OUT         ?= $(CHECKS_OUT)/clock
CLOCK_THREADS     := 2
CLOCK_PNR          = $(filter-out -threads $(THREADS),$(PNR)) -threads $(CLOCK_THREADS)

# $(call clock_run,FOLDER,DATABASE,CORNER): the check at one corner, with its
# report, output and exit code kept in FOLDER
define clock_run
	@mkdir -p $(1)
	@rm -f $(1)/clock_$(3).rpt $(1)/clock_$(3).status
	CLOCK_DB=$(2) CLOCK_CORNER=$(3) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	CLOCK_SPEF_slow=$(CLOCK_SPEF_slow) CLOCK_SPEF_fast=$(CLOCK_SPEF_fast) CLOCK_REPORT=$(1)/clock_$(3).rpt \
	$(CLOCK_PNR) -log $(1)/clock_$(3).log $(CLOCK_SCRIPT) > $(1)/clock_$(3).out 2>&1 \
	    && status=0 || status=$$?; echo $$status > $(1)/clock_$(3).status
	@grep -E '^(ok|MISS|info|CHECK-ERROR|clock:)' $(1)/clock_$(3).out || tail -20 $(1)/clock_$(3).out
endef

# A run passes only on exit 0 with its closing line; a script that stops
# with a Tcl error also exits 1, but without that line
check-clock:
	$(call check_inputs,$(CLOCK_DB) $(CLOCK_SCRIPT))
	$(call clock_run,$(CLOCK_OUT),$(CLOCK_DB),slow)
	$(call clock_run,$(CLOCK_OUT),$(CLOCK_DB),fast)
	@failed=0; for corner in slow fast; do \
	     status=$$(cat $(CLOCK_OUT)/clock_$$corner.status); \
	     if [ "$$status" = 0 ] && grep -q '^clock: .* 0 misses' $(CLOCK_OUT)/clock_$$corner.out; then \
	         echo "clock check at the $$corner corner: pass, report $(CLOCK_OUT)/clock_$$corner.rpt"; \
	     else \
	         echo "clock check at the $$corner corner: FAIL, exit $$status, report $(CLOCK_OUT)/clock_$$corner.rpt"; failed=1; \
	     fi; \
	 done; exit $$failed

# One leaf buffer of the core clock becomes a delay cell in a copy of the
# database, and the check must miss at one of the clock pins that it drives
CLOCK_BAD_OUT   := $(CLOCK_OUT)/bad
CLOCK_BAD_DB    := $(CLOCK_BAD_OUT)/clock_bad.odb
CLOCK_BAD_SINKS := $(CLOCK_BAD_OUT)/sinks.txt

check-clock-bad:
	$(call check_inputs,$(CLOCK_DB) $(CLOCK_SCRIPT))
	@mkdir -p $(CLOCK_BAD_OUT)
	@rm -f $(CLOCK_BAD_DB) $(CLOCK_BAD_SINKS)
	CLOCK_DB=$(CLOCK_DB) CLOCK_BAD_DB=$(CLOCK_BAD_DB) CLOCK_BAD_SINKS=$(CLOCK_BAD_SINKS) \
	$(CLOCK_PNR) -log $(CLOCK_BAD_OUT)/clock_bad.log $(CHECK_ROOT)tests/cases/clock_bad.tcl > $(CLOCK_BAD_OUT)/clock_bad.out 2>&1 \
	    || { tail -20 $(CLOCK_BAD_OUT)/clock_bad.out; exit 1; }
	@grep '^fault:' $(CLOCK_BAD_OUT)/clock_bad.out
	$(call check_inputs,$(CLOCK_BAD_DB) $(CLOCK_BAD_SINKS))
	$(call clock_run,$(CLOCK_BAD_OUT),$(CLOCK_BAD_DB),slow)
	@status=$$(cat $(CLOCK_BAD_OUT)/clock_slow.status); \
	 if [ "$$status" = 1 ] && grep -q '^clock: ' $(CLOCK_BAD_OUT)/clock_slow.out \
	        && grep '^MISS' $(CLOCK_BAD_OUT)/clock_slow.out | grep -qF -f $(CLOCK_BAD_SINKS); then \
	     echo "clock check on the bad input: failed as it must (exit 1, a miss at a delayed clock pin)"; \
	 else \
	     echo "clock check on the bad input: not caught (exit $$status)"; exit 1; \
	 fi

# ------------------------------------------------------------------------------
# Clock gate and macro read checks, on the RTL
# ------------------------------------------------------------------------------

.PHONY: check-activity check-activity-bad virus

ACTIVITY_OUT   := $(CHECKS_OUT)/activity
ACTIVITY_BENCH := $(CHECK_ROOT)tb/bdp_model_pkg.sv $(CHECK_ROOT)tb/bdp_output_phase_checks.sv $(CHECK_ROOT)tb/bdp_chip_tb.sv $(CHECK_ROOT)tb/bdp_activity_checks.sv
ACTIVITY_FILES  = $(abspath $(CHECK_MODELS) $(ACTIVITY_BENCH))
ACTIVITY_BAD   := $(CHECK_ROOT)tests/cases/activity_bad.py

# $(call bench_runs,FOLDER,WORD): a file of plusargs, run_N.f, for each bench
# run of design.json that holds WORD (every run for an empty WORD), with the
# first clock's period added last as the bench runs do
define bench_runs
	@mkdir -p $(1)
	@rm -f $(1)/run_*.f
	@python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	    runs = [run for run in design["bench"]["plusargs"] if "$(2)" in run.split() + [""]]; \
	    runs or sys.exit("design.json has no bench run with $(2)"); \
	    period = "+period_ns=%s" % design["clocks"][0]["period_ns"]; \
	    [open("$(1)/run_%d.f" % number, "w").write("\n".join(run.split() + [period]) + "\n") \
	     for number, run in enumerate(runs)]'
endef

# A run passes on exit 0 with the bench's pass line, no error and the checks'
# summary line, which counts the cycles and reads that were judged
check-activity:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(ACTIVITY_BENCH) $(DESIGN_JSON))
	$(call bench_runs,$(ACTIVITY_OUT)/good,)
	@failed=0; for args in $(ACTIVITY_OUT)/good/run_*.f; do \
	    folder=$$PWD/$${args%.f}; args=$$PWD/$$args; mkdir -p $$folder; start=$$(date +%s); \
	    ( cd $$folder && $(CHECK_SIM) --top bdp_chip_tb -f $$args +activity_summary \
	        $(ACTIVITY_FILES) $(abspath $(CHECK_RTL)) > sim.log 2>&1 ) && status=0 || status=$$?; \
	    summary=$$(grep '^activity: ' $$folder/sim.log | tail -1); \
	    if [ $$status = 0 ] && grep -qx 'BENCH PASS' $$folder/sim.log && ! grep -qE '^ERROR|BENCH FAIL' $$folder/sim.log \
	            && echo "$$summary" | grep -q '; 0 errors$$'; then result=pass; \
	    else result=FAIL; failed=1; grep -E '^ERROR' $$folder/sim.log | head -5; fi; \
	    echo "$$(tr '\n' ' ' < $$args): $$result, $$(( $$(date +%s) - start )) s, $${summary#activity: }"; \
	 done; exit $$failed

# Each case of the script leaves one clock gate or read on in a copy of the
# RTL, and the ping run must then fail with that case's message
ACTIVITY_BAD_RUN := +test=ping

check-activity-bad:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(ACTIVITY_BENCH) $(DESIGN_JSON) $(ACTIVITY_BAD))
	$(call bench_runs,$(ACTIVITY_OUT)/bad,$(ACTIVITY_BAD_RUN))
	@printf '%s\n' $(patsubst $(CHECK_ROOT)%,%,$(CHECK_RTL)) > $(ACTIVITY_OUT)/bad/rtl.f
	@failed=0; for case in $$(python3 $(ACTIVITY_BAD) --list); do \
	    folder=$(ACTIVITY_OUT)/bad/$$case; rm -rf $$folder; \
	    ( cd ./$(CHECK_ROOT) && python3 $(abspath $(ACTIVITY_BAD)) $$case $(abspath $(ACTIVITY_OUT)/bad/rtl.f) \
	        $(CURDIR)/$$folder ) > /dev/null || { failed=1; continue; }; \
	    ( cd $$folder && $(CHECK_SIM) --top bdp_chip_tb -f $(abspath $(ACTIVITY_OUT)/bad/run_0.f) \
	        -f sources.f $(ACTIVITY_FILES) > sim.log 2>&1 ) && status=0 || status=$$?; \
	    expected=$$(cat $$folder/expected.txt); \
	    if [ $$status != 0 ] && grep -qE "$$expected" $$folder/sim.log; then \
	        echo "$$case: failed as it must (exit $$status): $$(grep -m1 -oE "$$expected.*" $$folder/sim.log)"; \
	    else echo "$$case: not caught (exit $$status), log $$folder/sim.log"; failed=1; fi; \
	 done; exit $$failed

# The power-virus run alone, with its figures and the activity of lanes and
# banks; a run without its figures fails
VIRUS_RUN := +test=workload
VIRUS_OUT := $(ACTIVITY_OUT)/virus

virus:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(ACTIVITY_BENCH) $(DESIGN_JSON))
	$(call bench_runs,$(VIRUS_OUT),$(VIRUS_RUN))
	@[ "$$(ls $(VIRUS_OUT)/run_*.f)" = "$(VIRUS_OUT)/run_0.f" ] \
	    || { echo "design.json has more than one bench run with $(VIRUS_RUN)"; exit 1; }
	$(call check_sim,$(VIRUS_OUT),bdp_chip_tb,$(CHECK_MODELS) $(CHECK_RTL) $(ACTIVITY_BENCH),\
	    -f $(abspath $(VIRUS_OUT)/run_0.f) +activity_summary)
	@log=$(VIRUS_OUT)/sim.log; status=$$(cat $(VIRUS_OUT)/status.txt); \
	 grep -E '^(FIGURE|virus ping|activity:|ERROR)' $$log || true; \
	 if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$log && grep -q '^FIGURE detect_cycles ' $$log \
	        && ! grep -qE '^ERROR|BENCH FAIL' $$log; then \
	     echo "virus run ($$(tr '\n' ' ' < $(VIRUS_OUT)/run_0.f)): pass in $$(cat $(VIRUS_OUT)/seconds.txt) s"; \
	 else \
	     echo "virus run: FAIL, exit $$status, log $$log"; exit 1; \
	 fi

# ------------------------------------------------------------------------------
# Memory BIST on faults planted in a macro model
# ------------------------------------------------------------------------------

# A copy of the kit's single-port core model holds one fault in history bank
# SRAM_FAULT_BANK: a mask bit stuck at 1 or at 0, a read bridge between the
# edge columns of two bits' groups, or an edge cell that fails only while its
# four neighbours hold the opposite value. The BIST must fail and clear
# exactly that bank's pass bit, on the RTL and on the final netlist with the
# delays of either corner.
SRAM_FAULT_KINDS := mask_stuck1 mask_stuck0 edge_bridge edge_pattern
SRAM_FAULT_BANK  := 4
SRAM_FAULT_BIT   := 37
SRAM_FAULT_PASS   = $(shell printf '%08x' $$(( 0x3fff & ~(1 << $(SRAM_FAULT_BANK)) )))
SRAM_FAULT_OUT    = $(CHECKS_OUT)/sram_fault
SRAM_CORE_MODEL  := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call sram_fault_model,KIND,FOLDER): the faulty model, and the models
# list with it in place of the kit's
define sram_fault_model
	$(call check_inputs,$(SRAM_CORE_MODEL) $(CHECK_ROOT)tests/cases/sram_fault.py)
	@mkdir -p $(2)
	python3 $(CHECK_ROOT)tests/cases/sram_fault.py $(SRAM_CORE_MODEL) $(2)/core.v \
	    $(SRAM_FAULT_BANK) $(1) $(SRAM_FAULT_BIT)
endef
sram_fault_models = $(filter-out $(SRAM_CORE_MODEL),$(CHECK_MODELS)) $(1)/core.v

# $(call sram_fault_caught,FOLDER): one fault planted, and the BIST's miss
# with exactly the faulty bank's pass bit clear
define sram_fault_caught
	@planted=$$(grep -c '^sram_fault: .* planted in ' $(1)/sim.log || true); \
	 if [ "$$planted" != 1 ]; then echo "the fault was planted $$planted times, not once"; exit 1; fi
	$(call check_catches,$(1),bdp_chip_tb,first BIST: BIST register 0x$(SRAM_FAULT_PASS)$$)
endef

.PHONY: $(addprefix check-sram-fault-rtl-,$(SRAM_FAULT_KINDS))
$(addprefix check-sram-fault-rtl-,$(SRAM_FAULT_KINDS)): check-sram-fault-rtl-%:
	$(call check_inputs,$(CHECK_MODELS) $(CHECK_RTL) $(BIST_BENCH) $(DESIGN_JSON))
	$(call sram_fault_model,$*,$(SRAM_FAULT_OUT)/rtl/$*)
	@python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	    runs = [run for run in design["bench"]["plusargs"] if "$(BIST_RUN)" in run.split()]; \
	    len(runs) == 1 or sys.exit("design.json has %d bench runs with $(BIST_RUN), not one" % len(runs)); \
	    print("\n".join(runs[0].split() + ["+period_ns=%s" % design["clocks"][0]["period_ns"]]))' \
	    > $(SRAM_FAULT_OUT)/rtl/$*/plusargs.f
	$(call check_sim,$(SRAM_FAULT_OUT)/rtl/$*,bdp_chip_tb,$(call sram_fault_models,$(SRAM_FAULT_OUT)/rtl/$*) \
	    $(CHECK_RTL) $(BIST_BENCH),-f $(abspath $(SRAM_FAULT_OUT)/rtl/$*/plusargs.f))
	$(call sram_fault_caught,$(SRAM_FAULT_OUT)/rtl/$*)

# The faults that the masked elements and the column background exist for,
# and the stuck-at-0 mask, on the final netlist with each corner's delays
SRAM_FAULT_SDF := $(foreach kind,mask_stuck1 mask_stuck0 edge_pattern, \
                    $(addprefix check-sram-fault-sdf-$(kind)-,slow fast))

.PHONY: $(SRAM_FAULT_SDF)
$(SRAM_FAULT_SDF): check-sram-fault-sdf-%:
	$(call bist_sdf_prepare,$(lastword $(subst -, ,$*)))
	$(call sram_fault_model,$(firstword $(subst -, ,$*)),$(SRAM_FAULT_OUT)/sdf/$*)
	$(MAKE) --no-print-directory -s 'CHECK_MODELS=$(call sram_fault_models,$(SRAM_FAULT_OUT)/sdf/$*)' \
	    SRAM_FAULT_RUN=$(SRAM_FAULT_OUT)/sdf/$* SRAM_FAULT_CORNER=$(lastword $(subst -, ,$*)) sram-fault-sdf-run
	$(call bist_sdf_annotated,$(SRAM_FAULT_OUT)/sdf/$*,$(BIST_SDF_OUT)/$(lastword $(subst -, ,$*))/$(TOP).sdf)
	$(call sram_fault_caught,$(SRAM_FAULT_OUT)/sdf/$*)

.PHONY: sram-fault-sdf-run
sram-fault-sdf-run:
	$(call bist_sdf_run,$(SRAM_FAULT_RUN),$(BIST_NETLIST),$(SRAM_FAULT_CORNER),$(BIST_SDF_OUT)/$(SRAM_FAULT_CORNER)/$(TOP).sdf)

# ------------------------------------------------------------------------------
# Output clock across core resets, on the final netlist with routed delays
# ------------------------------------------------------------------------------

# The bench's reset_clock run with each corner's delays, judged as the BIST
# runs are. The status, observation and BIST pins clear through their
# registers' asynchronous reset, up to 15.8 ns after the edge at the slow
# corner and 6.4 ns at the fast one, so falling bits in a reset get a later
# window. Each reset holds the core's flops for 16 core cycles from the edge
# at which it reaches them, of which the timing checks take 15 (130 ns at
# 115 MHz) as in reset.
RESET_CLOCK_RUN         := +test=reset_clock
RESET_CLOCK_OUT          = $(CHECKS_OUT)/reset_clock
RESET_CLOCK_WINDOWS_slow := +reset_window_ns=12.0:17.0
RESET_CLOCK_WINDOWS_fast := +reset_window_ns=5.0:7.5
RESET_CLOCK_RESET_NS     ?= 130

.PHONY: check-reset-clock-sdf-slow check-reset-clock-sdf-fast
check-reset-clock-sdf-slow check-reset-clock-sdf-fast: check-reset-clock-sdf-%:
	$(MAKE) --no-print-directory BIST_RUN=$(RESET_CLOCK_RUN) BIST_NETLIST_OUT=$(RESET_CLOCK_OUT) \
	    'BIST_SDF_WINDOWS_$*=$(BIST_SDF_WINDOWS_$*) $(RESET_CLOCK_WINDOWS_$*)' \
	    "BIST_SDF_TIMING_OPTIONS=--reset-from 'core reset reaches the framer at ([0-9.]+) ns' --reset-ns $(RESET_CLOCK_RESET_NS)" \
	    check-bist-sdf-$*
