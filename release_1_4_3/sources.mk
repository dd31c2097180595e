# ==============================================================================
# sources.mk : release 1.4.3 sources, synthesis and bench checks
# ==============================================================================

# Release 1.4.3 is release 1.4.1's RTL and bench with a patch of its own to
# each of the RTL, the bench and the tests. The eight patches are applied in
# order to a copy of rtl/, tb/ and tests/ in build/eco143/src, made again
# whenever a source or a patch changes in content.

ECO143_OUT     := build/eco143
ECO143_SRC     := $(ECO143_OUT)/src
ECO143_PATCHES := eco/rtl.patch eco/tb.patch eco/tests.patch eco/rtl_1_4_1.patch eco/tb_1_4_1.patch \
                  eco/rtl_1_4_3.patch eco/tb_1_4_3.patch eco/tests_1_4_3.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ECO143_SRC)/inputs.stamp: FORCE
	$(call stamp,$(ECO_INPUTS_SRC) $(ECO143_PATCHES),trees=$(ECO_TREES) patches=$(ECO143_PATCHES))

# A hunk that does not apply exactly fails the target; the listing of the
# patched files is written last
$(ECO143_SRC)/patched.txt: $(ECO143_SRC)/inputs.stamp
	rm -rf $(addprefix $(ECO143_SRC)/,$(ECO_TREES)) $@ $(ECO143_SRC)/patch.log
	cp -r $(ECO_TREES) $(ECO143_SRC)/
	for patch in $(abspath $(ECO143_PATCHES)); do \
	    echo "$$patch" >> $(ECO143_SRC)/patch.log; \
	    ( cd $(ECO143_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch ) >> $(ECO143_SRC)/patch.log 2>&1 \
	        || { cat $(ECO143_SRC)/patch.log; echo "$$patch does not apply" >&2; exit 1; }; \
	done
	cd $(ECO143_SRC) && find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha256sum > patched.txt.new
	mv $@.new $@
	@echo "$$(grep -c . $@) files in $(ECO143_SRC), patched with $(ECO143_PATCHES)"

.PHONY: eco143-src eco143-synth
eco143-src: $(ECO143_SRC)/patched.txt

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Release 1.3's script and 125 MHz constraints, so that the netlist differs
# from release 1.3's only where the RTL does
ECO143_SYNTH        := $(ECO143_OUT)/synth
ECO143_NETLIST      := $(ECO143_SYNTH)/$(TOP).v
ECO143_SYNTH_SCRIPT := tools/synth_1_2.tcl
ECO143_SYNTH_SDC    := release_1_3/constraints/bdp_chip_func_125.sdc
ECO143_SDC          := $(sort $(wildcard release_1_3/constraints/*.sdc))

$(ECO143_SYNTH)/inputs.stamp $(ECO143_NETLIST): SYNTH_SCRIPT = $(ECO143_SYNTH_SCRIPT)
$(ECO143_SYNTH)/inputs.stamp $(ECO143_NETLIST): SYNTH_SDC = $(ECO143_SYNTH_SDC)

$(ECO143_SYNTH)/sources.f: $(ECO143_SRC)/patched.txt FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf '%s\n' $(ECO143_SRC)/rtl/*.sv | LC_ALL=C sort > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO143_SYNTH)/inputs.stamp: $(ECO143_SYNTH)/sources.f FORCE
	$(call stamp,$$(cat $(ECO143_SYNTH)/sources.f) $(ECO143_SDC) $(ECO143_SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO143_NETLIST): $(ECO143_SYNTH)/inputs.stamp
	$(call synthesize,$(ECO143_SYNTH),$(ECO143_SYNTH)/sources.f,,)

eco143-synth: $(ECO143_NETLIST)

# ------------------------------------------------------------------------------
# Bench, coverage and the checks on the RTL
# ------------------------------------------------------------------------------

# The bench lane of release 1.3's CI on release 1.4.3's sources at 125 MHz.
# make eco143-check-NAME runs check-NAME of the own checks on them.
ECO143_CONFIG := signoff/bdp_chip_125_r143.toml
ECO143_DESIGN := release_1_4_3/design_125.json
ECO143_CHECK_SETTINGS := CHECK_ROOT=$(ECO143_SRC)/ DESIGN_JSON=$(ECO143_DESIGN) CHECKS_OUT=$(ECO143_OUT)/checks \
                         'OUTPUT_PHASE_RUN=+test=ping +seed=1 +period_ns=8.0'

.PHONY: eco143-bench eco143-coverage
eco143-bench: eco143-src
	$(SIGNOFF) run $(ECO143_CONFIG) --only lock,design,bench,mutants --out build/so143_bench

eco143-coverage: eco143-src
	$(SIGNOFF) run $(ECO143_CONFIG) --only coverage --out build/so143_coverage

eco143-check-%: eco143-src
	$(MAKE) --no-print-directory $(ECO143_CHECK_SETTINGS) check-$*
