# ==============================================================================
# sources.mk : release 1.4.1 sources, synthesis and bench checks
# ==============================================================================

# Release 1.4.1 is the release 1.1 ECO with a patch of its own to the RTL and
# one to the bench. The five patches are applied in order to a copy of rtl/,
# tb/ and tests/ in build/eco141/src, made again whenever a source or a patch
# changes in content.

ECO141_OUT     := build/eco141
ECO141_SRC     := $(ECO141_OUT)/src
ECO141_PATCHES := eco/rtl.patch eco/tb.patch eco/tests.patch eco/rtl_1_4_1.patch eco/tb_1_4_1.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ECO141_SRC)/inputs.stamp: FORCE
	$(call stamp,$(ECO_INPUTS_SRC) $(ECO141_PATCHES),trees=$(ECO_TREES) patches=$(ECO141_PATCHES))

# A hunk that does not apply exactly fails the target; the listing of the
# patched files is written last
$(ECO141_SRC)/patched.txt: $(ECO141_SRC)/inputs.stamp
	rm -rf $(addprefix $(ECO141_SRC)/,$(ECO_TREES)) $@ $(ECO141_SRC)/patch.log
	cp -r $(ECO_TREES) $(ECO141_SRC)/
	for patch in $(abspath $(ECO141_PATCHES)); do \
	    echo "$$patch" >> $(ECO141_SRC)/patch.log; \
	    ( cd $(ECO141_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch ) >> $(ECO141_SRC)/patch.log 2>&1 \
	        || { cat $(ECO141_SRC)/patch.log; echo "$$patch does not apply" >&2; exit 1; }; \
	done
	cd $(ECO141_SRC) && find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha256sum > patched.txt.new
	mv $@.new $@
	@echo "$$(grep -c . $@) files in $(ECO141_SRC), patched with $(ECO141_PATCHES)"

.PHONY: eco141-src eco141-synth
eco141-src: $(ECO141_SRC)/patched.txt

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Release 1.3's script and 125 MHz constraints, so that the netlist differs
# from release 1.3's only where the RTL does
ECO141_SYNTH        := $(ECO141_OUT)/synth
ECO141_NETLIST      := $(ECO141_SYNTH)/$(TOP).v
ECO141_SYNTH_SCRIPT := tools/synth_1_2.tcl
ECO141_SYNTH_SDC    := release_1_3/constraints/bdp_chip_func_125.sdc
ECO141_SDC          := $(sort $(wildcard release_1_3/constraints/*.sdc))

$(ECO141_SYNTH)/inputs.stamp $(ECO141_NETLIST): SYNTH_SCRIPT = $(ECO141_SYNTH_SCRIPT)
$(ECO141_SYNTH)/inputs.stamp $(ECO141_NETLIST): SYNTH_SDC = $(ECO141_SYNTH_SDC)

$(ECO141_SYNTH)/sources.f: $(ECO141_SRC)/patched.txt FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf '%s\n' $(ECO141_SRC)/rtl/*.sv | LC_ALL=C sort > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO141_SYNTH)/inputs.stamp: $(ECO141_SYNTH)/sources.f FORCE
	$(call stamp,$$(cat $(ECO141_SYNTH)/sources.f) $(ECO141_SDC) $(ECO141_SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO141_NETLIST): $(ECO141_SYNTH)/inputs.stamp
	$(call synthesize,$(ECO141_SYNTH),$(ECO141_SYNTH)/sources.f,,)

eco141-synth: $(ECO141_NETLIST)

# ------------------------------------------------------------------------------
# Bench, coverage and the checks on the RTL
# ------------------------------------------------------------------------------

# The bench lane of release 1.3's CI on release 1.4.1's sources at 125 MHz.
# make eco141-check-NAME runs check-NAME of the own checks on them.
ECO141_CONFIG := signoff/bdp_chip_125_r141.toml
ECO141_DESIGN := release_1_4_1/design_125.json
ECO141_CHECK_SETTINGS := CHECK_ROOT=$(ECO141_SRC)/ DESIGN_JSON=$(ECO141_DESIGN) CHECKS_OUT=$(ECO141_OUT)/checks \
                         'OUTPUT_PHASE_RUN=+test=ping +seed=1 +period_ns=8.0'

.PHONY: eco141-bench eco141-coverage
eco141-bench: eco141-src
	$(SIGNOFF) run $(ECO141_CONFIG) --only lock,design,bench,mutants --out build/so141_bench

eco141-coverage: eco141-src
	$(SIGNOFF) run $(ECO141_CONFIG) --only coverage --out build/so141_coverage

eco141-check-%: eco141-src
	$(MAKE) --no-print-directory $(ECO141_CHECK_SETTINGS) check-$*
