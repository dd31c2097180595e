# ==============================================================================
# checks.mk : reset and scan checks of the chip in the simulator
# ==============================================================================

.PHONY: check-reset-x check-reset-x-bad check-scan-flush check-scan-flush-bad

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

RESET_X_TB  := tests/checks/reset_x_tb.sv
RESET_X_BAD := $(CHECKS_OUT)/reset_x_bad/bdp_core_regs.sv

check-reset-x:
	$(call check_inputs,$(CHECK_MODELS) $(RTL) $(RESET_X_TB))
	$(call check_sim,$(CHECKS_OUT)/reset_x,reset_x_tb,$(CHECK_MODELS) $(RTL) $(RESET_X_TB),)
	$(call check_verdict,$(CHECKS_OUT)/reset_x,reset_x_tb)

# The FIFO overflow flag, status[4], loses its reset in a copy of its file
check-reset-x-bad:
	$(call check_inputs,$(CHECK_MODELS) $(RTL) $(RESET_X_TB))
	@mkdir -p $(dir $(RESET_X_BAD))
	sed '0,/overflow_flag <= 1.b0;/{//d}' rtl/bdp_core_regs.sv > $(RESET_X_BAD)
	! cmp -s rtl/bdp_core_regs.sv $(RESET_X_BAD)
	$(call check_sim,$(CHECKS_OUT)/reset_x_bad,reset_x_tb,$(CHECK_MODELS) \
	    $(filter-out rtl/bdp_core_regs.sv,$(RTL)) $(RESET_X_BAD) $(RESET_X_TB),)
	$(call check_catches,$(CHECKS_OUT)/reset_x_bad,reset_x_tb,unknown after reset: status\[4\])

# ------------------------------------------------------------------------------
# Scan flush, on the placed netlist
# ------------------------------------------------------------------------------

SCAN_FLUSH_DB      ?= $(PLACED_DB)
SCAN_FLUSH_CHAINS  ?= $(dir $(SCAN_FLUSH_DB))scan_chains.rpt
SCAN_FLUSH_OUT     := $(CHECKS_OUT)/scan_flush
SCAN_FLUSH_NETLIST := $(SCAN_FLUSH_OUT)/$(TOP).placed.v
SCAN_FLUSH_TB      := tests/checks/scan_flush_tb.sv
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
	python3 tests/checks/cut_scan_link.py $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_CUT) 3 400
	$(call check_sim,$(SCAN_FLUSH_OUT)/bad,scan_flush_tb,$(CHECK_MODELS) $(SCAN_FLUSH_CUT) $(SCAN_FLUSH_TB),\
	    -nospecify -f $(abspath $(SCAN_FLUSH_OUT)/lengths.f))
	$(call check_catches,$(SCAN_FLUSH_OUT)/bad,scan_flush_tb,MISS chain 3:)
