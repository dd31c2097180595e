# ==============================================================================
# probe.mk : BIST phase end probe after a stopped run
# ==============================================================================

# make probe-bist-stop [PROBE_SRC=TREE] [PROBE_JOBS=N]
#
# Builds the chip bench of TREE (rtl/ and tb/) with the monitor and test of
# tests/probe in Verilator, and runs the sweeps below, N at a time, into
# build/probe_bist_stop. Each sweep stops the BIST with a bist_en pulse at
# consecutive points of a ping, or lets it complete, and measures per stop
# the core_clk cycles from bist_en's rise and fall to the end of the BIST
# phase, and to the earliest ping start that is taken whole. It prints the
# worst cases and fails on a limit exceeded, on a sweep that failed or did
# not end, and on a log line it does not understand. About five minutes at
# four jobs, of which the bench build is one.
#
# The monitor reads two lanes by the internal names of the release 1.4.3
# sources, whose tree eco143-src of the main Makefile makes.

PROBE_SRC   ?= build/eco143/src
PROBE_JOBS  ?= 4
PROBE_OUT   := build/probe_bist_stop
PROBE_DIR   := tests/probe
PROBE_FILES := $(addprefix $(PROBE_DIR)/,bist_probe_monitor.sv cell_models.sv probe_tests.sv make_probe_bench.py \
                 run_probe.sh)
PROBE_BENCH := $(PROBE_OUT)/verilator/obj/bench
PROBE_SRC_RULE := $(if $(filter build/eco143/src,$(PROBE_SRC)),eco143-src)

# Limits in core_clk cycles: the phase end after the rise, or after the fall
# if that is later, and the ping start after the rise, for a stop in
# detection; the ping start after the fall, for any other stop and for a
# completed run
PROBE_PHASE_END_LIMIT       ?= 106
PROBE_STOPPED_END_LIMIT     ?= 11
PROBE_DETECTION_START_LIMIT ?= 110
PROBE_STOPPED_START_LIMIT   ?= 10
PROBE_DONE_START_LIMIT      ?= 5

# ------------------------------------------------------------------------------
# Sweeps
# ------------------------------------------------------------------------------

# Name and plusargs of each sweep. The stop point counts core cycles from
# detecting's rise (detect), from collection's start (collect), from the
# first frame word (report), or is the hold of bist_en after bist_done (done).
PROBE_SWEEP_detect_method1_pulse4         := +seed=31 +period_ns=8.0 +probe_mode=detect +probe_method=1 \
                                             +probe_pulse=4 +probe_from=1000 +probe_count=160
PROBE_SWEEP_detect_method1_pulse17        := +seed=32 +period_ns=8.0 +probe_mode=detect +probe_method=1 \
                                             +probe_pulse=17 +probe_from=1000 +probe_count=160
PROBE_SWEEP_detect_method0_pulse4         := +seed=33 +period_ns=8.0 +probe_mode=detect +probe_method=0 \
                                             +probe_pulse=4 +probe_from=1000 +probe_count=160
PROBE_SWEEP_detect_method0_pulse17        := +seed=34 +period_ns=8.0 +probe_mode=detect +probe_method=0 \
                                             +probe_pulse=17 +probe_from=1000 +probe_count=160
PROBE_SWEEP_detect_method1_pulse120       := +seed=36 +period_ns=8.0 +probe_mode=detect +probe_method=1 \
                                             +probe_pulse=120 +probe_from=1000 +probe_count=48
PROBE_SWEEP_detect_method1_pulse4_115mhz  := +seed=71 +period_ns=8.695 +probe_mode=detect +probe_method=1 \
                                             +probe_pulse=4 +probe_from=1000 +probe_count=160
PROBE_SWEEP_detect_method1_pulse17_115mhz := +seed=77 +period_ns=8.695 +probe_mode=detect +probe_method=1 \
                                             +probe_pulse=17 +probe_from=1000 +probe_count=160
PROBE_SWEEP_collect_pulse2                := +seed=56 +period_ns=8.0 +probe_mode=collect +probe_method=1 \
                                             +probe_pulse=2 +probe_from=0 +probe_count=60
PROBE_SWEEP_collect_pulse3                := +seed=76 +period_ns=8.0 +probe_mode=collect +probe_method=1 \
                                             +probe_pulse=3 +probe_from=0 +probe_count=60
PROBE_SWEEP_collect_pulse4                := +seed=41 +period_ns=8.0 +probe_mode=collect +probe_method=1 \
                                             +probe_pulse=4 +probe_from=0 +probe_count=160
PROBE_SWEEP_collect_pulse17               := +seed=42 +period_ns=8.0 +probe_mode=collect +probe_method=1 \
                                             +probe_pulse=17 +probe_from=0 +probe_count=160
PROBE_SWEEP_report_pulse4                 := +seed=43 +period_ns=8.0 +probe_mode=report +probe_method=1 \
                                             +probe_pulse=4 +probe_from=0 +probe_count=160
PROBE_SWEEP_report_pulse17                := +seed=44 +period_ns=8.0 +probe_mode=report +probe_method=1 \
                                             +probe_pulse=17 +probe_from=0 +probe_count=160
PROBE_SWEEP_idle_pulse1                   := +seed=55 +period_ns=8.0 +probe_mode=idle +probe_method=1 \
                                             +probe_pulse=1 +probe_from=0 +probe_count=40
PROBE_SWEEP_idle_pulse4                   := +seed=53 +period_ns=8.0 +probe_mode=idle +probe_method=1 \
                                             +probe_pulse=4 +probe_from=0 +probe_count=100
PROBE_SWEEP_idle_pulse17                  := +seed=54 +period_ns=8.0 +probe_mode=idle +probe_method=1 \
                                             +probe_pulse=17 +probe_from=0 +probe_count=100
PROBE_SWEEP_done                          := +seed=51 +period_ns=8.0 +probe_mode=done +probe_method=1 \
                                             +probe_from=8 +probe_count=20
PROBE_SWEEP_done_detect                   := +seed=52 +period_ns=8.0 +probe_mode=done_detect +probe_method=1 \
                                             +probe_from=8 +probe_count=12

# Longest first, so that the last to start are short
PROBE_SWEEPS ?= report_pulse17 report_pulse4 done detect_method1_pulse120 detect_method1_pulse4 detect_method0_pulse17 detect_method0_pulse4 \
                detect_method1_pulse17 collect_pulse17 collect_pulse4 done_detect detect_method1_pulse17_115mhz \
                idle_pulse17 idle_pulse4 detect_method1_pulse4_115mhz collect_pulse2 collect_pulse3 idle_pulse1

# ------------------------------------------------------------------------------
# Probe bench
# ------------------------------------------------------------------------------

# Redone when a source, a probe file or the Verilator version changes
PROBE_TOOL_VERSION = $(shell verilator --version)

$(PROBE_OUT)/inputs.stamp: $(PROBE_SRC_RULE) FORCE
	@for tree in rtl tb; do [ -d $(PROBE_SRC)/$$tree ] || { echo "$(PROBE_SRC)/$$tree is missing" >&2; exit 1; }; done
	$(call stamp,$(PROBE_SRC)/rtl/*.sv $(PROBE_SRC)/tb/*.sv $(PROBE_FILES),$(PROBE_TOOL_VERSION))

$(PROBE_BENCH): $(PROBE_OUT)/inputs.stamp
	rm -rf $(PROBE_OUT)/tb $(PROBE_OUT)/verilator
	mkdir -p $(PROBE_OUT)/tb
	python3 $(PROBE_DIR)/make_probe_bench.py $(PROBE_SRC)/tb/bdp_chip_tb.sv $(PROBE_OUT)/tb/bdp_chip_tb.sv \
	    $(PROBE_DIR)/probe_tests.sv
	cp $(PROBE_SRC)/tb/bdp_model_pkg.sv $(PROBE_SRC)/tb/bdp_output_phase_checks.sv $(PROBE_OUT)/tb/
	$(PROBE_DIR)/run_probe.sh build $(PROBE_SRC)/rtl $(PROBE_OUT)/tb $(PROBE_OUT)/verilator $(PROBE_JOBS)

# ------------------------------------------------------------------------------
# Sweeps and their worst cases
# ------------------------------------------------------------------------------

# Every sweep searches for the earliest ping start. xargs keeps PROBE_JOBS
# sweeps running whatever the -j of make; a sweep that fails does not stop
# the others, and the summary judges them all.
.PHONY: probe-bist-stop
probe-bist-stop: $(PROBE_BENCH)
	@rm -rf $(PROBE_OUT)/runs $(PROBE_OUT)/sweeps.txt $(PROBE_OUT)/sweeps.out $(PROBE_OUT)/summary.txt \
	    $(PROBE_OUT)/details.txt
	@mkdir -p $(PROBE_OUT)/runs
	@$(foreach sweep,$(PROBE_SWEEPS),$(if $(PROBE_SWEEP_$(sweep)),,$(error no sweep $(sweep) in probe.mk)))
	@$(foreach sweep,$(PROBE_SWEEPS),echo '$(sweep) $(strip $(PROBE_SWEEP_$(sweep))) +probe_search=1' \
	    >> $(PROBE_OUT)/sweeps.txt;)
	@echo "$(words $(PROBE_SWEEPS)) sweeps, $(PROBE_JOBS) at a time"
	@start=$$(date +%s); \
	 xargs -P $(PROBE_JOBS) -L 1 $(PROBE_DIR)/run_probe.sh sweep $(PROBE_BENCH) $(PROBE_OUT)/runs \
	    < $(PROBE_OUT)/sweeps.txt > $(PROBE_OUT)/sweeps.out 2>&1 && status=0 || status=$$?; \
	 echo "sweeps ended after $$(( $$(date +%s) - start )) s," \
	      "$$(grep -c ': exit 0 ' $(PROBE_OUT)/sweeps.out || true) of $(words $(PROBE_SWEEPS)) with exit 0"; \
	 python3 $(PROBE_DIR)/summarize.py --sweeps $(PROBE_OUT)/sweeps.txt --logs $(PROBE_OUT)/runs \
	    --table $(PROBE_OUT)/summary.txt --details $(PROBE_OUT)/details.txt \
	    --phase-end-limit $(PROBE_PHASE_END_LIMIT) --stopped-end-limit $(PROBE_STOPPED_END_LIMIT) \
	    --detection-start-limit $(PROBE_DETECTION_START_LIMIT) \
	    --stopped-start-limit $(PROBE_STOPPED_START_LIMIT) --done-start-limit $(PROBE_DONE_START_LIMIT) \
	    && verdict=0 || verdict=$$?; \
	 [ $$status = 0 ] || echo "probe-bist-stop: some sweeps failed, see $(PROBE_OUT)/sweeps.out" >&2; \
	 [ $$status = 0 ] && [ $$verdict = 0 ] || exit 1
