# ==============================================================================
# Makefile : synthesis, layout, checks and sign-off of bdp_chip
# ==============================================================================

TOP       := bdp_chip
SIGNOFF   := signoff
CONFIG    := signoff/$(TOP).toml

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# build/ is a link into /var/cache on a work machine and a plain folder on a
# fresh checkout; either way its target must exist before any rule runs.
BUILD_READY := $(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi && echo ok)
ifneq ($(BUILD_READY),ok)
$(error build/ could not be made)
endif

# make RELEASE=1.2 builds release 1.2 by the same rules into build/r12
RELEASE ?= 1.0
ifeq ($(RELEASE),1.2)
include release_1_2/release.mk
endif
ifeq ($(RELEASE),1.3)
include release_1_3/release.mk
endif
ifeq ($(RELEASE),1.4)
include release_1_4/release.mk
endif
ifeq ($(RELEASE),1.4.1)
include release_1_4_1/release.mk
endif
ifeq ($(RELEASE),1.4.2)
include release_1_4_2/release.mk
endif
ifeq ($(RELEASE),1.4.3)
include release_1_4_3/release.mk
endif

include tools/tools.mk
include tools/checks.mk
-include flow/config.mk
include release_1_4/held.mk
include release_1_4_1/gds_check.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(addprefix constraints/bdp_chip_,$(addsuffix .sdc,bist capture common func mission shift test))

.PHONY: all synth synth-lanes floorplan place equiv equiv-synth equiv-place \
        early bench coverage flow-check flow-check-bad flow-check-routed flow-check-routed-bad \
        check-tools ci signoff lint clean-synth eco-bench FORCE
FORCE:

.DEFAULT_GOAL := all
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILES,SETTINGS): the stamp holds the sha256 of each input and
# the settings, and is written only when that text changes, so a target that
# depends on it is redone by content, not by date. The release's and the
# ECO's sign-off run side by side and both look at the release's stamps, so
# each writes its own temporary file.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_OUT := build/synth
NETLIST   := $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/sources.f: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf '%s\n' $(RTL) > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_OUT)/inputs.stamp: $(SYNTH_OUT)/sources.f FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTH_SCRIPT) $(TOOL_FILES),$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_OUT)/inputs.stamp
	$(call synthesize,$(SYNTH_OUT),$(SYNTH_OUT)/sources.f,,)

synth: $(NETLIST)

# Other lane counts: a configuration binds the core with NUM_LANES = $(LANES),
# so neither the RTL nor the top's parameters change (make synth-lanes LANES=4).
LANES     ?= 4
LANES_OUT := build/synth/lanes$(LANES)

$(LANES_OUT)/lanes.sv: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'config $(TOP)_lanes;' '  design work.$(TOP);' '  default liblist work;' \
	    '  instance $(TOP).u_core use #(.NUM_LANES($(LANES)));' 'endconfig' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANES_OUT)/sources.f: $(LANES_OUT)/lanes.sv FORCE
	@printf '%s\n' $(RTL) $(LANES_OUT)/lanes.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANES_OUT)/inputs.stamp: $(LANES_OUT)/sources.f FORCE
	$(call stamp,$(RTL) $(SDC) $(LANES_OUT)/lanes.sv $(SYNTH_SCRIPT) $(TOOL_FILES),$(SYNTH_SETTINGS))

$(LANES_OUT)/$(TOP).v: $(LANES_OUT)/inputs.stamp
	$(call synthesize,$(LANES_OUT),$(LANES_OUT)/sources.f,,$(TOP)_lanes)

synth-lanes: $(LANES_OUT)/$(TOP).v

# ------------------------------------------------------------------------------
# Layout through routing and the repair on the routed design
# ------------------------------------------------------------------------------

# The stage scripts write into RESULTS_DIR of flow/config.mk
FLOW_OUT    := $(or $(RESULTS_DIR),build/flow)
FLOW_STAGES := setup floorplan pads macros pdn scan place cts groute route final eco
FLOW_COMMON := flow/common.tcl flow/config.mk

# A stage saves <n>_<stage>.odb and .def, n counting from 1 in the order above,
# and from the floorplan on a picture of its DEF
$(foreach n,$(shell seq $(words $(FLOW_STAGES))), \
  $(eval FLOW_FILE_$(word $(n),$(FLOW_STAGES)) := $(FLOW_OUT)/$(n)_$(word $(n),$(FLOW_STAGES))))

# A stage's script is flow/<stage>.tcl, or the release's own copy where
# STAGE_SCRIPTS names a folder that holds one
STAGE_SCRIPTS ?=
stage_script = $(or $(if $(STAGE_SCRIPTS),$(wildcard $(STAGE_SCRIPTS)/$(1).tcl)),flow/$(1).tcl)

# Each stage reads the database of the one before it
flow_pairs = $(if $(word 2,$(1)),$(eval FLOW_PREVIOUS_$(word 2,$(1)) := $(FLOW_FILE_$(word 1,$(1))).odb)$(call flow_pairs,$(wordlist 2,99,$(1))))
FLOW_PREVIOUS_setup := $(NETLIST)
$(call flow_pairs,$(FLOW_STAGES))

# The last stage also reads two checks of the routed DEF before it: the
# antenna ratios as OpenROAD counts them, and the keep-out boxes of the
# read words over macros
ECO_INPUTS     := $(FLOW_OUT)/eco_inputs
FLOW_EXTRA_eco := $(ECO_INPUTS)/antenna.rpt $(ECO_INPUTS)/keepouts.txt $(ECO_HOLD_HOOK)

define flow_stage_rules
$(FLOW_FILE_$(1)).stamp: $(FLOW_PREVIOUS_$(1)) $(FLOW_EXTRA_$(1)) FORCE
	$$(call stamp,$(call stage_script,$(1)) $(FLOW_COMMON) $(SDC) $(FLOW_PREVIOUS_$(1)) $(FLOW_EXTRA_$(1)) $(TOOL_FILES),stage=$(1) threads=$(THREADS))

$(FLOW_FILE_$(1)).odb: $(FLOW_FILE_$(1)).stamp
	$$(call pnr_stage,$(1))
	$(if $(filter-out setup,$(1)),$$(call picture,$(FLOW_FILE_$(1)).def,$(FLOW_FILE_$(1)).png))

.PHONY: $(1)
$(1): $(FLOW_FILE_$(1)).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rules,$(stage))))

$(ECO_INPUTS)/antenna.rpt: $(FLOW_FILE_final).odb flow/antenna_check.tcl
	@mkdir -p $(@D)
	ANTENNA_DEF=$(FLOW_FILE_final).def ANTENNA_REPORT=$@.new $(VIEWER) -log $@.log flow/antenna_check.tcl > $@.out 2>&1 \
	    || { tail -20 $@.out; exit 1; }
	@tail -1 $@.out
	@mv $@.new $@

# The macro wire check exits 1 on the read words that it lists
$(ECO_INPUTS)/keepouts.txt: $(FLOW_FILE_final).odb scripts/macro_wires.py
	@mkdir -p $(@D)
	$(MACRO_WIRES_CHECK) --def $(FLOW_FILE_final).def --report $(ECO_INPUTS)/macro_wires.rpt \
	    --keepout $@.new --keepout-margin $(ECO_KEEPOUT_MARGIN) > $(ECO_INPUTS)/macro_wires.out 2>&1 \
	    && status=0 || status=$$?; tail -1 $(ECO_INPUTS)/macro_wires.out; [ $$status -le 1 ]
	@mv $@.new $@

# Release 1.3's last stage reads OpenROAD's extraction of the routed DEF,
# which equals sign-off's
$(ECO_INPUTS)/final.spef: $(FLOW_FILE_final).odb release_1_3/flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(FLOW_FILE_final).def EXTRACT_SPEF=$@.new $(VIEWER) -log $@.log release_1_3/flow/extract.tcl \
	    > $@.out 2>&1 || { tail -20 $@.out; exit 1; }
	@mv $@.new $@

PLACED_DB  := $(FLOW_FILE_place).odb
FLOW_LAST  := $(FLOW_FILE_$(lastword $(FLOW_STAGES)))
PLACED_DEF := $(FLOW_FILE_place).def

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The routed DEF with the kit's cell layouts, the kit's seal ring at the die
# edge and fill in tiles; GDS_DEF and GDS_OUT point it at another layout
GDS_DEF      ?= $(FLOW_OUT)/final.def
GDS_OUT      ?= $(FLOW_OUT)
GDS          := $(GDS_OUT)/$(TOP).gds
GDS_WORK     := $(GDS_OUT)/gds
GDS_THREADS  := 3
GDS_PYTHON   := $(or $(PYTHON_EXE),python3)
GDS_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS     = $(TECH_LEF) $(SC_LEF) $(IO_LEFS) $(MACRO_LEFS)
GDS_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
               $(PLATFORM_DIR)/gds/$(IO_BONDPAD).gds \
               $(patsubst %.lef,%.gds,$(subst /lef/,/gds/,$(MACRO_LEFS)))
GDS_SCRIPTS  := scripts/gds_merge.py scripts/fill.py
GDS_MERGE    = $(GDS_PYTHON) scripts/gds_merge.py $(1) --def $(GDS_DEF) --top $(TOP) --lef $(GDS_LEFS)

.PHONY: gds gds-density

# The flow's own DEF is built first; another one is taken as it is
$(GDS_WORK)/inputs.stamp: $(if $(filter $(FLOW_OUT)/final.def,$(GDS_DEF)),$(FLOW_LAST).odb) FORCE
	$(call stamp,$(GDS_DEF) $(GDS_SCRIPTS) $(GDS_LEFS) $(GDS_CELLS),die=$(DIE_SIZE) threads=$(GDS_THREADS))

# The seal ring script needs the kit's technology loaded by name
$(GDS_WORK)/sealring.gds: $(GDS_WORK)/inputs.stamp
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(GDS_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	    -rd output=$(abspath $@) > $@.log 2>&1
	@test -s $@

$(GDS_WORK)/merged.gds: $(GDS_WORK)/sealring.gds
	$(call GDS_MERGE,merge) --gds $(GDS_CELLS) --sealring $< --layout $@ 2>&1 | grep -v '^Warning: No mapping' | tee $@.log

# Front-end fill keeps clear of the rows, which the filler cells take
$(GDS): $(GDS_WORK)/merged.gds
	$(GDS_PYTHON) scripts/fill.py --input $< --output $@ --top $(TOP) --def $(GDS_DEF) \
	    --threads $(GDS_THREADS) | tee $(GDS_WORK)/fill.log
	$(call GDS_MERGE,check) --layout $@ | tee $(GDS_WORK)/check.log

gds: $(GDS)

# The kit's density rules; any violation fails the target
$(GDS_WORK)/density.log: $(GDS)
	rm -rf $(GDS_WORK)/density
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KLAYOUT) $(GDS_PYTHON) $(GDS_KLAYOUT)/tech/drc/run_drc.py \
	    --path=$(abspath $(GDS)) --topcell=$(TOP) --run_dir=$(abspath $(GDS_WORK))/density \
	    --density_only --density_thr=$(GDS_THREADS) > $@.run 2>&1 || { grep -E 'Density %|Violated' $@.run; exit 1; }
	grep -E 'Density %' $@.run | sed 's/.*: //' > $@
	@test $$(wc -l < $@) -ge 9
	@cat $@

gds-density: $(GDS_WORK)/density.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The closed layout's views for a team that builds on the chip. VIEWS_DB and
# VIEWS_OUT point them at another layout, which is then taken as it is.
VIEWS_DB      ?= $(FLOW_LAST).odb
VIEWS_OUT     ?= $(FLOW_OUT)/views
VIEWS_WORK    := $(VIEWS_OUT)/work
VIEWS_SCRIPT  := flow/views.tcl
VIEWS_INPUTS  := $(VIEWS_DB) $(VIEWS_SCRIPT) $(FLOW_COMMON) $(SDC)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Liberty of each corner, as the sign-off command reads them
VIEWS_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ_1p20V_25C   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
VIEWS_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

VIEWS_LAYOUT := $(addprefix $(VIEWS_OUT)/$(TOP),.lef .v _pg.v $(addsuffix .sdc,$(addprefix _,$(MODES))))
VIEWS_FILES  := $(VIEWS_OUT)/$(TOP).gds $(VIEWS_LAYOUT) \
                $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_OUT)/$(TOP)_$(corner),.lib .spef .sdf))

# $(call views_session,NAME,SETTINGS)
define views_session
	@mkdir -p $(VIEWS_WORK)
	$(2) VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) \
	$(PNR) -log $(VIEWS_WORK)/$(1).log $(VIEWS_SCRIPT) > $(VIEWS_WORK)/$(1).out 2>&1 \
	    || { grep -E 'FLOW-ERROR' $(VIEWS_WORK)/$(1).out; tail -5 $(VIEWS_WORK)/$(1).out; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/$(1).out
endef

$(VIEWS_OUT)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT) &: $(VIEWS_INPUTS)
	$(call views_session,layout,VIEWS_STEP=layout VIEWS_LIB_FILES='$(VIEWS_LIBS_slow_1p08V_125C)')

# Each corner's parasitics, delays and timing model in a session of its own
define views_corner_rules
$(addprefix $(VIEWS_OUT)/$(TOP)_$(1),.lib .spef .sdf) &: $(VIEWS_INPUTS)
	$$(call views_session,$(1),VIEWS_STEP=corner VIEWS_CORNER=$(1) VIEWS_LIB_FILES='$(VIEWS_LIBS_$(1))')
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_rules,$(corner))))

# A missing or empty view fails the target; the checksums go with the views
.PHONY: views
views: $(VIEWS_FILES)
	@missing=0; for file in $(VIEWS_FILES); do \
	    if [ -s $$file ]; then printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	    else echo "MISSING $$file"; missing=1; fi; \
	done; exit $$missing
	cd $(VIEWS_OUT) && sha256sum $(notdir $(VIEWS_FILES)) > $(TOP).sha256

# ------------------------------------------------------------------------------
# Equivalence against the RTL
# ------------------------------------------------------------------------------

PLACED_NETLIST := $(EQUIV_OUT)/placed/$(TOP).placed.v

equiv-synth: $(NETLIST)
	$(call equivalence,$(EQUIV_OUT)/synth,$(NETLIST),$(SYNTH_OUT),{})

$(PLACED_NETLIST): $(PLACED_DB)
	$(call write_placed_netlist,$(PLACED_DB),$@)

# Scan flops and chains exist from the scan stage on: the check holds the
# shift and test controls at their functional values.
FUNCTIONAL_MODE := {scan_en: 0, test_mode: 0}
equiv-place: $(PLACED_NETLIST) $(NETLIST)
	$(call equivalence,$(EQUIV_OUT)/place,$(PLACED_NETLIST),$(SYNTH_OUT),$(FUNCTIONAL_MODE))

equiv: equiv-place

# ------------------------------------------------------------------------------
# Release 1.1 ECO: sources and synthesis
# ------------------------------------------------------------------------------

# The release's RTL, bench and tests stay as they are. The ECO's patches
# (eco/*.patch, for patch -p1) are applied to a copy in build/eco/src, which
# is made again whenever a source or a patch changes in content.
ECO_OUT     := build/eco
ECO_SRC     := $(ECO_OUT)/src
ECO_TREES   := rtl tb tests
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/tests.patch)
ECO_INPUTS_SRC := $(shell find $(ECO_TREES) -type f | LC_ALL=C sort)

$(ECO_SRC)/inputs.stamp: FORCE
	$(call stamp,$(ECO_INPUTS_SRC) $(ECO_PATCHES),trees=$(ECO_TREES) patches=$(ECO_PATCHES))

# A hunk that does not apply exactly fails the target; the listing of the
# patched files is written last
$(ECO_SRC)/patched.txt: $(ECO_SRC)/inputs.stamp
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $@ $(ECO_SRC)/patch.log
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	    echo "$$patch" >> $(ECO_SRC)/patch.log; \
	    ( cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch ) >> $(ECO_SRC)/patch.log 2>&1 \
	        || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply" >&2; exit 1; }; \
	done
	cd $(ECO_SRC) && find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha256sum > patched.txt.new
	mv $@.new $@
	@echo "$$(grep -c . $@) files in $(ECO_SRC), patched with $(or $(ECO_PATCHES),nothing)"

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/patched.txt

ECO_SYNTH   := $(ECO_OUT)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/sources.f: $(ECO_SRC)/patched.txt FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf '%s\n' $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SYNTH)/inputs.stamp: $(ECO_SYNTH)/sources.f FORCE
	$(call stamp,$$(cat $(ECO_SYNTH)/sources.f) $(SDC) $(SYNTH_SCRIPT) $(TOOL_FILES),$(SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.stamp
	$(call synthesize,$(ECO_SYNTH),$(ECO_SYNTH)/sources.f,,)

eco-synth: $(ECO_NETLIST)

include release_1_4_1/sources.mk
include release_1_4_3/sources.mk
include tests/probe/probe.mk

# ------------------------------------------------------------------------------
# Release 1.2
# ------------------------------------------------------------------------------

# Release 1.2 is release 1.1's function laid out anew, by the rules of this
# file with release_1_2/release.mk read first: make r12-place places it, and
# make r12-signoff-release signs it off with its checks.
ifeq ($(RELEASE),1.0)
r12-%: eco-src
	$(MAKE) --no-print-directory RELEASE=1.2 $*
endif

# ------------------------------------------------------------------------------
# Release 1.3
# ------------------------------------------------------------------------------

# Release 1.3 is release 1.1's function laid out anew at 125 MHz from
# release 1.2's flow, with release_1_3/release.mk read first: make
# r13-place places it.
ifeq ($(RELEASE),1.0)
r13-%: eco-src
	$(MAKE) --no-print-directory RELEASE=1.3 $*
endif

# ------------------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------------------

# Release 1.4 is release 1.3's routed layout with spare-cell groups, built by
# the rules of this file with release_1_4/release.mk read first: make
# r14-signoff-grades builds release 1.3's layout, adds the groups and signs
# release 1.4 off at both grades.
ifeq ($(RELEASE),1.0)
r14-%: eco-src
	$(MAKE) --no-print-directory RELEASE=1.3 build/r13/flow/12_eco.odb
	$(MAKE) --no-print-directory RELEASE=1.4 $*
endif

# ------------------------------------------------------------------------------
# Release 1.4.1
# ------------------------------------------------------------------------------

# Release 1.4.1 is the metal-only ECO on release 1.4, built with
# release_1_4_1/release.mk read first: make r141-signoff-grades builds
# release 1.3's layout and release 1.4's, makes the ECO and signs it off at
# both grades, with the GDS compared with release 1.4's.
ifeq ($(RELEASE),1.0)
r141-%: eco-src eco141-src
	$(MAKE) --no-print-directory RELEASE=1.3 build/r13/flow/12_eco.odb
	$(MAKE) --no-print-directory RELEASE=1.4 build/r14/flow/13_spares.odb gds
	$(MAKE) --no-print-directory RELEASE=1.4.1 $*
endif

# ------------------------------------------------------------------------------
# Release 1.4.2
# ------------------------------------------------------------------------------

# Release 1.4.2 is release 1.4.1's layout with the core ring on TopMetal2,
# built with release_1_4_2/release.mk read first: make r142-signoff-grades
# builds releases 1.3, 1.4 and 1.4.1, moves the ring and signs release
# 1.4.2 off at both grades.
ifeq ($(RELEASE),1.0)
r142-%: eco-src eco141-src
	$(MAKE) --no-print-directory RELEASE=1.3 build/r13/flow/12_eco.odb
	$(MAKE) --no-print-directory RELEASE=1.4 build/r14/flow/13_spares.odb gds
	$(MAKE) --no-print-directory RELEASE=1.4.1 build/r141/flow/14_metal.odb gds
	$(MAKE) --no-print-directory RELEASE=1.4.2 $*
endif

# ------------------------------------------------------------------------------
# Release 1.4.3
# ------------------------------------------------------------------------------

# Release 1.4.3 is the metal-only ECO on release 1.4.2 that ends the BIST
# phase only with idle lanes, built with release_1_4_3/release.mk read
# first: make r143-signoff-grades builds releases 1.3 to 1.4.2, makes the
# ECO and signs it off at both grades, with the GDS compared with release
# 1.4.2's.
ifeq ($(RELEASE),1.0)
r143-%: eco-src eco141-src eco143-src
	$(MAKE) --no-print-directory RELEASE=1.3 build/r13/flow/12_eco.odb
	$(MAKE) --no-print-directory RELEASE=1.4 build/r14/flow/13_spares.odb gds
	$(MAKE) --no-print-directory RELEASE=1.4.1 build/r141/flow/14_metal.odb gds
	$(MAKE) --no-print-directory RELEASE=1.4.2 build/r142/flow/15_ring.odb gds
	$(MAKE) --no-print-directory RELEASE=1.4.3 $*
endif

# ------------------------------------------------------------------------------
# Release 1.1 ECO: layout, GDS and views
# ------------------------------------------------------------------------------

ECO_NAME   := $(TOP)-eco
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_DESIGN := eco/design.json
ECO_FLOW   := $(ECO_OUT)/flow
ECO_STAGE  := 13_functional
ECO_LAST   := $(ECO_FLOW)/$(ECO_STAGE)
ECO_BASE   := $(FLOW_FILE_$(lastword $(FLOW_STAGES)))

# The patch: the changed and new registers' cones of the patched synthesis,
# against the release's synthesis and its routed netlist
ECO_PATCH := $(ECO_OUT)/eco_patch.tcl

$(ECO_PATCH): $(ECO_BASE).odb $(NETLIST) $(ECO_NETLIST) scripts/eco_patch.py
	python3 scripts/eco_patch.py --old-synth $(NETLIST) --new-synth $(ECO_NETLIST) \
	    --layout $(dir $(ECO_BASE))final.v --liberty $(SLOW_LIB_FILES) --hold scan_en=0 test_mode=0 \
	    --patch $@.new --summary $(ECO_OUT)/eco_patch.txt > $(ECO_OUT)/eco_patch.out 2>&1 \
	    || { cat $(ECO_OUT)/eco_patch.out; exit 1; }
	@grep -vE '^ ' $(ECO_OUT)/eco_patch.txt | head -20
	mv $@.new $@

# The stage reads the release's routed database and chains and writes its
# own database, DEF, netlist, parasitics, chains and reports into ECO_FLOW.
# A new scan link with less than ECO_HOLD_MARGIN of hold gets the delay
# cell, and each clock, reset or scan-enable leaf takes at most two of the
# new registers, which keeps the leaves' slew within the clock limit.
ECO_SETTINGS := ECO_SCAN_DELAY_CELL=sg13g2_dlygate4sd3_1 ECO_LEAF_NEW_SINKS=2

$(ECO_LAST).stamp: $(ECO_BASE).odb $(ECO_PATCH) FORCE
	$(call stamp,flow/eco_functional.tcl $(FLOW_COMMON) $(SDC) $(ECO_BASE).odb $(dir $(ECO_BASE))scan_chains.rpt \
	    $(ECO_PATCH) $(TOOL_FILES),stage=$(ECO_STAGE) threads=$(THREADS) $(ECO_SETTINGS))

$(ECO_LAST).odb: $(ECO_LAST).stamp
	@mkdir -p $(ECO_FLOW)
	RESULTS_DIR=$(ECO_FLOW) ECO_BASE_DB=$(ECO_BASE).odb ECO_BASE_CHAINS=$(dir $(ECO_BASE))scan_chains.rpt \
	ECO_PATCH=$(ECO_PATCH) $(ECO_SETTINGS) $(PNR) -log $(ECO_FLOW)/eco_functional.log flow/eco_functional.tcl \
	    > $(ECO_FLOW)/eco_functional.out 2>&1 \
	    || { grep -E 'FLOW-ERROR|^\[?ERROR|^Error' $(ECO_FLOW)/eco_functional.out | tail -40; \
	         tail -5 $(ECO_FLOW)/eco_functional.out; exit 1; }
	$(call picture,$(ECO_FLOW)/final.def,$(ECO_LAST).png)

# The release cells that the patch removes, as the frozen check of the ECO's
# configuration lists them. The committed list must equal the one written
# from the patch: a cell that the patch adds to it is reviewed first.
ECO_REMOVED := signoff/$(TOP)_eco.removed.toml

$(ECO_OUT)/removed.toml: $(ECO_PATCH)
	@awk -v rule=$$(printf '%078d' 0 | tr 0 -) 'BEGIN { print "# " rule; print "# $(notdir $(ECO_REMOVED)) : release cells that the ECO removes"; print "# " rule; \
	              print ""; print "# Written from the patch by make eco-removed"; print ""; print "[frozen]"; print "except = [" } \
	      /^# / { group = substr($$0, 3) } \
	      /^remove / { name = $$2; gsub(/[{}]/, "", name); \
	                   if (group != last) { print "  # " tolower(substr(group, 1, 1)) substr(group, 2); last = group } \
	                   print "  \"" name "\","; count++ } \
	      END { print "]"; if (count == 0) exit 1 }' $< > $@.new
	@mv $@.new $@

.PHONY: eco-removed
eco-removed: $(ECO_OUT)/removed.toml
	@if diff -q $(ECO_REMOVED) $< > /dev/null; then \
	     echo "$(ECO_REMOVED): the $$(grep -c '^  \"' $<) cells that the patch removes"; \
	 else \
	     diff $(ECO_REMOVED) $< | head -20; \
	     echo "$(ECO_REMOVED) differs from the patch's list $<"; exit 1; \
	 fi

# The ECO's routed netlist against the patched RTL's synthesis, scan held
# in functional mode as for the placed release
ECO_FINAL_NETLIST := $(EQUIV_OUT)/eco_final/$(TOP).final.v

$(ECO_FINAL_NETLIST): $(ECO_LAST).odb
	$(call write_placed_netlist,$(ECO_LAST).odb,$@)

.PHONY: eco-equiv
eco-equiv: $(ECO_FINAL_NETLIST) $(ECO_NETLIST)
	$(call equivalence,$(EQUIV_OUT)/eco,$(ECO_FINAL_NETLIST),$(ECO_SYNTH),$(FUNCTIONAL_MODE))

# The GDS and the hand-off views of the ECO's layout by the release's recipes
ECO_GDS_SETTINGS := GDS_DEF=$(ECO_FLOW)/final.def GDS_OUT=$(ECO_FLOW)

.PHONY: eco-layout eco-gds eco-views
eco-layout: $(ECO_LAST).odb

eco-gds: $(ECO_LAST).odb
	$(MAKE) --no-print-directory $(ECO_GDS_SETTINGS) gds

eco-views: $(ECO_LAST).odb
	$(MAKE) --no-print-directory $(ECO_GDS_SETTINGS) VIEWS_DB=$(ECO_LAST).odb VIEWS_OUT=$(ECO_FLOW)/views views

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Partial runs write into folders of their own, so that none empties the
# whole run's folder
PARTS_OUT := build
early: $(PLACED_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(PARTS_OUT)/signoff_early

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(PARTS_OUT)/signoff_bench

# Release 1.0's lock and design alone, for CI, where release 1.2's bench
# judges the sources that releases 1.1 and 1.2 share
release-design:
	$(SIGNOFF) run $(CONFIG) --only lock,design --out $(PARTS_OUT)/signoff_design

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff_eco_bench

# Line and branch coverage of the RTL over all bench runs (at least 90%)
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(PARTS_OUT)/signoff_coverage

# The floorplan and scan targets, held against the placed design
FLOW_CHECK ?= flow/check_targets.tcl
flow-check: $(PLACED_DB)
	$(call pnr_check,$(FLOW_CHECK),CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOW_FILE_floorplan).def)

# The same check must find every fault that tests/cases/floorplan_bad.tcl
# plants in a copy of the placed DEF, and exit 1 for it
BAD_DEF = $(CI_OUT)/floorplan_bad.def
flow-check-bad: $(PLACED_DB)
	@mkdir -p $(CI_OUT)
	CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(BAD_DEF) $(PNR) -log $(CI_OUT)/floorplan_bad.log \
	    tests/cases/floorplan_bad.tcl > $(CI_OUT)/floorplan_bad.out 2>&1
	CHECK_DEF=$(BAD_DEF) CHECK_FLOORPLAN_DEF=$(BAD_DEF) $(PNR) -log $(CI_OUT)/check_bad.log \
	    $(FLOW_CHECK) > $(CI_OUT)/check_bad.out 2>&1 && status=0 || status=$$?; \
	    grep -E '^(MISS|targets:)' $(CI_OUT)/check_bad.out; \
	    if [ $$status -ne 1 ]; then echo "the target check passed a bad layout (exit $$status)"; exit 1; fi

# The same targets on the routed layout, where every signal wire and via must
# lie on Metal1 to Metal5; the bad case adds a TopMetal1 wire to one net.
# From release 1.4.2 on, the core ring's sides must lie on TopMetal2 too.
RING_CHECK    ?= 0
ROUTED_DEF     = $(FLOW_OUT)/final.def
ROUTED_BAD_DEF = $(CI_OUT)/routing_bad.def
flow-check-routed: $(FLOW_LAST).odb
	$(call pnr_check,$(FLOW_CHECK),CHECK_ROUTED=1 CHECK_RING=$(RING_CHECK) CHECK_DEF=$(ROUTED_DEF) CHECK_FLOORPLAN_DEF=$(FLOW_FILE_floorplan).def)

flow-check-routed-bad: $(FLOW_LAST).odb
	@mkdir -p $(CI_OUT)
	CHECK_DEF=$(ROUTED_DEF) BAD_DEF=$(ROUTED_BAD_DEF) $(PNR) -log $(CI_OUT)/routing_bad.log \
	    tests/cases/routing_bad.tcl > $(CI_OUT)/routing_bad.out 2>&1
	CHECK_ROUTED=1 CHECK_RING=$(RING_CHECK) CHECK_DEF=$(ROUTED_BAD_DEF) CHECK_FLOORPLAN_DEF=$(FLOW_FILE_floorplan).def $(PNR) \
	    -log $(CI_OUT)/check_routed_bad.log $(FLOW_CHECK) > $(CI_OUT)/check_routed_bad.out 2>&1 && status=0 || status=$$?; \
	    net=$$(sed -n 's/^NET //p' $(CI_OUT)/routing_bad.out); \
	    grep -E '^(MISS|targets:)' $(CI_OUT)/check_routed_bad.out; \
	    if [ $$status = 1 ] && grep -qF "MISS layers: signal net $$net has wires or vias on TopMetal1" $(CI_OUT)/check_routed_bad.out; then \
	        echo "routing layer check on the bad input: failed as it must, at $$net"; \
	    else echo "routing layer check on the bad input: not caught (exit $$status)"; exit 1; fi

# The whole sign-off on the routed layout and its GDS, then the project's own
# checks, each on its good input and on a planted fault, and the hand-off
# views. Every step runs even after one fails; the summary lists each with
# its result and time.
FINAL_DB   := $(FLOW_LAST).odb
FINAL_SPEF := $(FLOW_OUT)/final.spef
SIGNOFF_OUT := build/signoff_checks
# --record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
SIGNOFF_CHECK_SETTINGS := SCAN_FLUSH_DB=$(FINAL_DB) BIST_NETLIST_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) \
                          IR_DIR=build/signoff/$(TOP)/ir MACRO_WIRES_DEF=$(FLOW_OUT)/final.def \
                          CLOCK_SPEF_slow=build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef \
                          CLOCK_SPEF_fast=build/signoff/$(TOP)/parasitics/fast_1p32V_m40C.spef
SIGNOFF_CHECKS := flow-check flow-check-bad flow-check-routed flow-check-routed-bad check-reset-x check-reset-x-bad \
                  check-output-phase check-output-phase-bad check-activity check-activity-bad \
                  check-scan-flush check-scan-flush-bad check-bist-netlist check-bist-netlist-bad check-bist-netlist-bridge-bad \
                  check-bist-sdf-slow check-bist-sdf-fast check-bist-sdf-bad-slow check-bist-sdf-bad-fast \
                  check-bist-sdf-bridge-bad-slow check-bist-sdf-bridge-bad-fast check-bist-sdf-timing-bad \
                  check-clock check-clock-bad check-ir check-ir-bad check-macro-wires check-macro-wires-bad \
                  check-macro-stripe-bad cell-kinds report-paths report-windows maps
SIGNOFF_RELEASE_CHECKS := release-digest $(SIGNOFF_CHECKS)

# $(call signoff_steps,OUT,CONFIG,FLOW_OUT,SETTINGS,STEPS)
define signoff_steps
	@mkdir -p $(1); rm -f $(1)/summary.txt; failed=0; \
	start=$$(date +%s); \
	if $(SIGNOFF) run $(2) -D flow=$(patsubst build/%,%,$(3)) $(SIGNOFF_FLAGS) > $(1)/signoff.log 2>&1; \
	    then result=pass; else result=FAIL; failed=1; fi; \
	tail -3 $(1)/signoff.log; \
	printf '%-22s %-5s %6d s\n' signoff $$result $$(( $$(date +%s) - start )) | tee -a $(1)/summary.txt; \
	for step in $(5); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(4) $$step > $(1)/$$step.log 2>&1; then result=pass; \
	    else result=FAIL; failed=1; tail -20 $(1)/$$step.log; fi; \
	    printf '%-22s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(1)/summary.txt; \
	done; \
	exit $$failed
endef

.PHONY: signoff-release signoff-eco

signoff-release: $(FINAL_DB) gds
	$(call signoff_steps,$(SIGNOFF_OUT),$(CONFIG),$(FLOW_OUT),$(SIGNOFF_CHECK_SETTINGS),$(SIGNOFF_RELEASE_CHECKS) views)

# The ECO's sign-off and the same checks on its database, RTL and bench, each
# into build/eco/checks, with the summary in build/eco/signoff_checks
ECO_SIGNOFF_OUT    := $(ECO_OUT)/signoff_checks
ECO_SIGNOFF_DIR    := build/signoff/$(ECO_NAME)
ECO_CHECKS         := $(ECO_OUT)/checks
ECO_FINAL_DEF      := $(ECO_FLOW)/final.def
ECO_CHECK_SETTINGS := FLOW_LAST=$(ECO_LAST) PLACED_DB=$(ECO_LAST).odb PLACED_DEF=$(ECO_FINAL_DEF) \
                      ROUTED_DEF=$(ECO_FINAL_DEF) CI_OUT=$(ECO_CHECKS)/flow_check \
                      CHECKS_OUT=$(ECO_CHECKS) CHECK_ROOT=$(ECO_SRC)/ DESIGN_JSON=$(ECO_DESIGN) \
                      SCAN_FLUSH_DB=$(ECO_LAST).odb BIST_NETLIST_DB=$(ECO_LAST).odb CLOCK_DB=$(ECO_LAST).odb \
                      IR_DIR=$(ECO_SIGNOFF_DIR)/ir IR_OUT=$(ECO_CHECKS)/ir \
                      MACRO_WIRES_DEF=$(ECO_FINAL_DEF) MACRO_WIRES_OUT=$(ECO_CHECKS)/macro_wires \
                      CLOCK_SPEF_slow=$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
                      CLOCK_SPEF_fast=$(ECO_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
                      WINDOWS_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics REPORT_DIR=$(ECO_FLOW) \
                      CELL_KINDS_OUT=$(ECO_CHECKS)/cell_kinds.txt CELL_KINDS_NETLIST=$(ECO_NETLIST) \
                      CELL_KINDS_DEF=$(ECO_FINAL_DEF) MAPS_DEF=$(ECO_FINAL_DEF) MAPS_OUT=$(ECO_CHECKS)/maps \
                      IR_RELEASE=runs/r11_ir_release_1_0.rpt \
                      $(ECO_GDS_SETTINGS) VIEWS_OUT=$(ECO_FLOW)/views
ECO_SIGNOFF_CHECKS := $(filter-out flow-check flow-check-bad,$(SIGNOFF_CHECKS)) \
                      $(addprefix check-sram-fault-rtl-,$(SRAM_FAULT_KINDS)) $(SRAM_FAULT_SDF) \
                      check-reset-clock-sdf-slow check-reset-clock-sdf-fast \
                      report-ir-change eco-removed eco-equiv eco-digest

signoff-eco: eco-gds
	$(call signoff_steps,$(ECO_SIGNOFF_OUT),$(ECO_CONFIG),$(ECO_FLOW),$(ECO_CHECK_SETTINGS),$(ECO_SIGNOFF_CHECKS) views)

# One step of the ECO's list alone, as signoff-eco runs it: make
# eco-step-check-clock runs check-clock on the ECO. Give it no THREADS: the
# stamps of every layout stage hold the thread count, so another one
# rebuilds the release's layout before the step.
eco-step-%:
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $*

# Releases 1.0 to 1.3 rebuild exactly: their routed DEFs must have the
# digests of runs R11 (releases 1.0 to 1.2) and R13 (release 1.3)
RELEASE_DEF_MD5 := d650f4349b70aa33ae4b526a9d5caf17
ECO_DEF_MD5     := 3e85679000bafd6e6b8de8bf1710e82c
R12_DEF_MD5     := c9528f96301be832d798412360606714
R13_DEF_MD5     := 126f7a7eb6929759a4d92bb4283733a3
LAYOUT_DEF_MD5   = $(or $(R$(subst .,,$(RELEASE))_DEF_MD5),$(RELEASE_DEF_MD5))
LAYOUT_DEF_RUN   = $(if $(filter 1.3,$(RELEASE)),R13,R11)

# $(call same_digest,FILE,MD5,RUN)
define same_digest
	@digest=$$(md5sum < $(1) | cut -c1-32); \
	 if [ "$$digest" = "$(2)" ]; then echo "$(1): MD5 $$digest as in run $(3)"; \
	 else echo "$(1): MD5 $$digest, run $(3) had $(2)"; exit 1; fi
endef

.PHONY: release-digest eco-digest release-rebuild
release-digest: $(FINAL_DB)
	$(call same_digest,$(FLOW_OUT)/final.def,$(LAYOUT_DEF_MD5),$(LAYOUT_DEF_RUN))

eco-digest: $(ECO_LAST).odb
	$(call same_digest,$(ECO_FINAL_DEF),$(ECO_DEF_MD5),R11)

# A rebuilt release: its routed DEF to the digest, and its GDS
release-rebuild: release-digest gds
	@ls -l $(GDS) | awk '{ print $$NF ": " $$5 " bytes" }'

# $(call run_steps,OUT,STEPS): every step runs even after one fails, and the
# summary lists each with its result and time
define run_steps
	@mkdir -p $(1); rm -f $(1)/summary.txt; failed=0; \
	for step in $(2); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(1)/$$step.log 2>&1; then result=pass; \
	    else result=FAIL; failed=1; tail -20 $(1)/$$step.log; fi; \
	    printf '%-22s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(1)/summary.txt; \
	done; \
	exit $$failed
endef

# Releases 1.0, 1.1 and 1.2 rebuilt to their digests and GDS, one after the
# other
REBUILD_OUT := build/rebuild
.PHONY: rebuild-earlier eco-rebuild
rebuild-earlier:
	$(call run_steps,$(REBUILD_OUT),release-rebuild eco-rebuild r12-release-rebuild)

eco-rebuild: eco-digest eco-gds

# Release 1.3 rebuilt to its digest and GDS, then releases 1.4, 1.4.1, 1.4.2
# and 1.4.3, each laid out on the one before and signed off at both grades
# with its checks and hand-off views, and each metal change's GDS compared
# with the release before it
CURRENT_OUT := build/current
.PHONY: signoff-current
signoff-current:
	$(call run_steps,$(CURRENT_OUT),r13-release-rebuild r14-signoff-grades r141-signoff-grades r142-signoff-grades r143-signoff-grades)

# Release 1.0's layout first, then the rebuilds of releases 1.0 to 1.2 beside
# those of releases 1.3 to 1.4.3; each runs to its end even when another
# fails
signoff:
	$(MAKE) --no-print-directory $(FINAL_DB)
	@failed=0; \
	$(MAKE) --no-print-directory rebuild-earlier > build/rebuild_earlier.log 2>&1 & earlier=$$!; \
	$(MAKE) --no-print-directory signoff-current > build/signoff_current.log 2>&1 || failed=1; \
	wait $$earlier || failed=1; \
	for summary in $(REBUILD_OUT)/summary.txt $(CURRENT_OUT)/summary.txt \
	               build/r14/signoff_checks/summary.txt build/r14/grade_115/signoff_checks/summary.txt \
	               build/r141/signoff_checks/summary.txt build/r141/grade_115/signoff_checks/summary.txt \
	               build/r142/signoff_checks/summary.txt build/r142/grade_115/signoff_checks/summary.txt \
	               build/r143/signoff_checks/summary.txt build/r143/grade_115/signoff_checks/summary.txt; do \
	    echo "== $$summary"; cat $$summary || failed=1; \
	done; \
	exit $$failed

# The whole sign-off of releases 1.0 and 1.2 with their checks, side by side,
# then that of the ECO (release 1.1) beside release 1.3's at both grades
.PHONY: signoff-earlier
signoff-earlier:
	$(MAKE) --no-print-directory $(FINAL_DB)
	@failed=0; \
	$(MAKE) --no-print-directory r12-signoff-release > build/signoff_r12.log 2>&1 & r12=$$!; \
	$(MAKE) --no-print-directory signoff-release > build/signoff_release.log 2>&1 || failed=1; \
	wait $$r12 || failed=1; \
	$(MAKE) --no-print-directory r13-signoff-grades > build/signoff_r13.log 2>&1 & r13=$$!; \
	$(MAKE) --no-print-directory signoff-eco > build/signoff_eco.log 2>&1 || failed=1; \
	wait $$r13 || failed=1; \
	for summary in $(SIGNOFF_OUT)/summary.txt build/r12/signoff_checks/summary.txt $(ECO_SIGNOFF_OUT)/summary.txt \
	               build/r13/signoff_checks/summary.txt build/r13/grade_115/signoff_checks/summary.txt; do \
	    echo "== $$summary"; cat $$summary || failed=1; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Layout maps
# ------------------------------------------------------------------------------

# The routed layout with its clock tree over it, alone and with the signal
# wiring; doc/images holds copies of the closing run's maps
MAP_LEFS  = $(SC_LEF) $(IO_LEFS) $(MACRO_LEFS)
MAPS_DEF ?= $(FLOW_OUT)/final.def
MAPS_OUT ?= $(FLOW_OUT)
.PHONY: maps
maps: $(FLOW_LAST).odb
	@mkdir -p $(MAPS_OUT)
	python3 scripts/layout_map.py --def $(MAPS_DEF) --lef $(MAP_LEFS) \
	    --out $(MAPS_OUT)/bdp_chip_clock.png --um-per-pixel 4
	python3 scripts/layout_map.py --def $(MAPS_DEF) --lef $(MAP_LEFS) \
	    --out $(MAPS_OUT)/bdp_chip_map.png --um-per-pixel 5 --signals

# Release 1.4.2's core ring beside release 1.4.1's: a window of the west
# side on TopMetal1, TopVia2 and TopMetal2 alone, drawn from each GDS; doc/images
# holds copies (ring_1_4_1.png, ring_1_4_2.png)
RING_WINDOW   := 270 740 400 900
RING_PICTURES := build/r141/flow/bdp_chip.gds:ring_1_4_1 build/r142/flow/bdp_chip.gds:ring_1_4_2
.PHONY: ring-pictures
ring-pictures:
	$(call check_inputs,$(foreach picture,$(RING_PICTURES),$(firstword $(subst :, ,$(picture)))))
	@mkdir -p build/ring_pictures
	for picture in $(RING_PICTURES); do \
	    $(GDS_PYTHON) scripts/gds_crop.py --gds $${picture%%:*} --layer-properties $(GDS_KLAYOUT)/tech/sg13g2.lyp \
	        --layers TopMetal1 TopVia2 TopMetal2 --window $(RING_WINDOW) --width 520 \
	        --out build/ring_pictures/$${picture#*:}.png || exit 1; \
	done

# The front-end fill at the die's south-west corner in release 1.4's GDS,
# Activ fill (green) and GatPoly fill (red) alone; doc/images holds a copy
# (fill_1_4.png)
FILL_WINDOW := 30 100 60 130
.PHONY: fill-picture
fill-picture:
	$(call check_inputs,build/r14/flow/bdp_chip.gds)
	@mkdir -p build/fill_pictures
	$(GDS_PYTHON) scripts/gds_crop.py --gds build/r14/flow/bdp_chip.gds --layer-properties $(GDS_KLAYOUT)/tech/sg13g2.lyp \
	    --layers Activ.filler GatPoly.filler --window $(FILL_WINDOW) --width 480 --out build/fill_pictures/fill_1_4.png

# ------------------------------------------------------------------------------
# Paths that the plan budgets
# ------------------------------------------------------------------------------

# Slack of the lane accumulate loops, the lanes' best-segment registers and
# the tracker on the routed layout at the slow corner, each worst path with
# its clocks expanded, into $(REPORT_DIR)/paths_report. Both reports load
# the database REPORT_STAGE of REPORT_DIR and write beside it.
REPORT_DIR   ?= $(FLOW_OUT)
REPORT_STAGE ?= $(notdir $(FLOW_LAST))
REPORT_RUN    = RESULTS_DIR=$(REPORT_DIR) REPORT_STAGE=$(REPORT_STAGE) $(PNR)

.PHONY: report-paths
report-paths: $(REPORT_DIR)/$(REPORT_STAGE).odb
	$(REPORT_RUN) -log $(REPORT_DIR)/report_paths.log flow/report_paths.tcl > $(REPORT_DIR)/report_paths.out 2>&1 \
	    || { tail -20 $(REPORT_DIR)/report_paths.out; exit 1; }
	cat $(REPORT_DIR)/paths_report/summary.txt

# Setup and hold windows at the output pins and the out_clk delay, on the
# SPEF files of the whole sign-off, into $(WINDOWS_OUT)/windows_report.txt
WINDOWS_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
WINDOWS_OUT      ?= $(REPORT_DIR)
.PHONY: report-windows
report-windows: $(REPORT_DIR)/$(REPORT_STAGE).odb
	@mkdir -p $(WINDOWS_OUT)
	WINDOWS_SPEF_slow=$(WINDOWS_SPEF_DIR)/slow_1p08V_125C.spef WINDOWS_SPEF_fast=$(WINDOWS_SPEF_DIR)/fast_1p32V_m40C.spef \
	WINDOWS_OUT=$(WINDOWS_OUT) $(REPORT_RUN) -log $(WINDOWS_OUT)/report_windows.log flow/report_windows.tcl \
	    > $(WINDOWS_OUT)/report_windows.out 2>&1 || { tail -20 $(WINDOWS_OUT)/report_windows.out; exit 1; }
	cat $(WINDOWS_OUT)/windows_report.txt

# ------------------------------------------------------------------------------
# Cells that the layout adds
# ------------------------------------------------------------------------------

# The routed layout's standard cells against the synthesized netlist, the
# added ones by kind (clock tree, repair, hold, diodes, ties, lock-up latches)
CELL_KINDS_OUT     ?= build/checks/cell_kinds.txt
CELL_KINDS_NETLIST ?= $(NETLIST)
CELL_KINDS_DEF     ?= $(FLOW_OUT)/final.def
.PHONY: cell-kinds
cell-kinds: $(FLOW_LAST).odb
	@mkdir -p $(dir $(CELL_KINDS_OUT))
	python3 scripts/cell_kinds.py --netlist $(CELL_KINDS_NETLIST) --def $(CELL_KINDS_DEF) | tee $(CELL_KINDS_OUT)

# Each added cell by the stage that inserted it and the rule that it mends,
# the repair buffers' nets by fanout, length and driver, and the lines of
# the stage logs that count the repairs
CELL_ORIGIN_OUT    ?= $(CHECKS_OUT)/cell_origin.txt
CELL_ORIGIN_STAGES  = $(FLOW_FILE_setup).def $(foreach stage,$(filter-out setup floorplan pads macros pdn,$(FLOW_STAGES)),$(FLOW_FILE_$(stage)).def)
CELL_ORIGIN_LOGS    = $(addprefix $(FLOW_OUT)/,$(addsuffix .log,place cts groute route final eco))
.PHONY: report-cells
report-cells: $(FLOW_LAST).odb
	@mkdir -p $(dir $(CELL_ORIGIN_OUT))
	python3 tools/cell_origin.py --netlist $(NETLIST) --stages $(CELL_ORIGIN_STAGES) --logs $(CELL_ORIGIN_LOGS) \
	    --lef $(SC_LEF) $(IO_LEFS) $(MACRO_LEFS) > $(CELL_ORIGIN_OUT)
	@sed -n '/^b\./,/^kind, all stages/p' $(CELL_ORIGIN_OUT) | tail -25

# Sign-off's power of the detection phase by group; the history macros'
# unread cycles are added as the configuration adds them
POWER_DIR  ?= build/signoff/$(TOP)
POWER_OUT  ?= $(CHECKS_OUT)/power_groups.txt
POWER_MACRO_MW ?= 5.89
.PHONY: report-power
report-power:
	@mkdir -p $(dir $(POWER_OUT))
	python3 scripts/power_groups.py --instances $(POWER_DIR)/power/instances.tsv --report $(POWER_DIR)/report.json \
	    --def $(FLOW_OUT)/final.def --netlist $(NETLIST) \
	    --macro-mw RM_IHPSG13_1P_512x64_c2_bm_bist=$(POWER_MACRO_MW) | tee $(POWER_OUT)

# ------------------------------------------------------------------------------
# Signal wires over the macros
# ------------------------------------------------------------------------------

# Signal nets over the macros are listed by class, and the check fails on a
# read-data net over a macro or a broken supply stripe. A stripe may stop
# short of a macro edge by one core strap pitch, since the power grid trims
# each stripe back to its last via. The bad cases plant a read-data wire over
# bank 0 and cut one of its Metal5 stripes in three ways.
MACRO_WIRES_DEF   ?= $(FLOW_OUT)/final.def
MACRO_WIRES_OUT   ?= build/checks/macro_wires
MACRO_WIRES_CHECK  = python3 scripts/macro_wires.py --lef $(MACRO_LEFS) \
                     --strap $(MACRO_STRAP_WIDTH) $(MACRO_STRAP_PITCH) $(MACRO_STRAP_OFFSET) \
                     --core-pitch $(TOP_STRAP_PITCH)
MACRO_WIRES_BANK  := u_core/u_pod_0/g_banks.u_hist_0/u_macro
MACRO_STRIPE_CUTS := gap:cut half:in.from whole:missing

.PHONY: check-macro-wires check-macro-wires-bad check-macro-stripe-bad
check-macro-wires:
	@mkdir -p $(MACRO_WIRES_OUT)
	$(MACRO_WIRES_CHECK) --def $(MACRO_WIRES_DEF) --report $(MACRO_WIRES_OUT)/macro_wires.rpt

check-macro-wires-bad:
	@mkdir -p $(MACRO_WIRES_OUT)/bad
	python3 tests/cases/macro_wires_bad.py $(MACRO_WIRES_DEF) $(MACRO_WIRES_OUT)/bad/bad.def \
	    '$(MACRO_WIRES_BANK)' > $(MACRO_WIRES_OUT)/bad/net.txt
	$(MACRO_WIRES_CHECK) --def $(MACRO_WIRES_OUT)/bad/bad.def --report $(MACRO_WIRES_OUT)/bad/macro_wires.rpt \
	    > $(MACRO_WIRES_OUT)/bad/check.out 2>&1 && status=0 || status=$$?; \
	    tail -1 $(MACRO_WIRES_OUT)/bad/check.out; \
	    net=$$(cat $(MACRO_WIRES_OUT)/bad/net.txt); \
	    if [ $$status = 1 ] && awk -v line="MISS $$net: read data," -v bank='$(MACRO_WIRES_BANK)' \
	        'index($$0, line) == 1 && index($$0, bank) { found = 1 } END { exit !found }' \
	        $(MACRO_WIRES_OUT)/bad/macro_wires.rpt; then \
	        echo "macro wire check on the bad input: failed as it must, at $$net"; \
	    else echo "macro wire check on the bad input: not caught (exit $$status)"; exit 1; fi

check-macro-stripe-bad:
	@mkdir -p $(MACRO_WIRES_OUT)/stripe_bad
	for cut in $(MACRO_STRIPE_CUTS); do \
	    mode=$${cut%%:*}; fault=$${cut#*:}; out=$(MACRO_WIRES_OUT)/stripe_bad/$$mode; \
	    python3 tests/cases/macro_stripe_bad.py $(MACRO_WIRES_DEF) $$out.def '$(MACRO_WIRES_BANK)' $$mode > $$out.txt; \
	    $(MACRO_WIRES_CHECK) --def $$out.def --report $$out.rpt > $$out.out 2>&1 && status=0 || status=$$?; \
	    tail -1 $$out.out; \
	    if [ $$status = 1 ] && grep -q "^MISS stripe $(MACRO_WIRES_BANK) Metal5 $$(cat $$out.txt)[ :].*$$fault" $$out.rpt; then \
	        echo "stripe check, $$mode cut at $$(cat $$out.txt): failed as it must"; rm -f $$out.def; \
	    else echo "stripe check, $$mode cut: not caught (exit $$status)"; exit 1; fi; \
	done

# ------------------------------------------------------------------------------
# IR drop at 1.25 times the virus power
# ------------------------------------------------------------------------------

# The sign-off run's pin voltages at the virus power and the slow corner,
# scaled by 1.25 and held to 2% of the corner's 1.08 V supply (21.6 mV); the
# maps and the worst instances go to IR_OUT. The bad case gives one cell's
# supply pin a drop of 22 mV at 1.25 times the power, which 2% of a 1.20 V
# supply would pass.
IR_DIR    ?= build/signoff/$(TOP)/ir
IR_OUT    ?= build/checks/ir
IR_SUPPLY := 1.08
IR_RAIL_LIMITS ?=
IR_CHECK   = python3 scripts/ir_map.py --supply $(IR_SUPPLY) --scale 1.25 --limit 2.0 --die $(DIE_SIZE) $(IR_RAIL_LIMITS)

.PHONY: check-ir check-ir-bad
check-ir:
	@mkdir -p $(IR_OUT)
	$(IR_CHECK) --ir $(IR_DIR) --out $(IR_OUT)

check-ir-bad:
	@mkdir -p $(IR_OUT)/bad
	python3 tests/cases/ir_bad.py $(IR_DIR) $(IR_OUT)/bad/ir VDD 22 $(IR_SUPPLY) 1.25 > $(IR_OUT)/bad/pin.txt
	$(IR_CHECK) --ir $(IR_OUT)/bad/ir --out $(IR_OUT)/bad > $(IR_OUT)/bad/check.out 2>&1 && status=0 || status=$$?; \
	    cat $(IR_OUT)/bad/check.out; \
	    if [ $$status = 1 ] && grep '^MISS' $(IR_OUT)/bad/check.out | grep -qF "$$(cat $(IR_OUT)/bad/pin.txt)"; then \
	        echo "IR check on the bad input: failed as it must, at $$(cat $(IR_OUT)/bad/pin.txt)"; \
	    else echo "IR check on the bad input: not caught (exit $$status)"; exit 1; fi

# The worst and mean drop of each rail beside the release's check, from the
# two reports; a rail missing from either, or a line not read, fails
IR_RELEASE ?= build/checks/ir/ir.rpt

.PHONY: report-ir-change
report-ir-change:
	$(call check_inputs,$(IR_RELEASE) $(IR_OUT)/ir.rpt)
	@awk 'FNR == 1 { file++ } \
	      / pins  worst / { if ($$5 !~ /^[0-9.]+$$/ || $$9 !~ /^[0-9.]+$$/) { print "unread: " $$0; bad = 1; next } \
	                       if (!($$1 in rails)) order[++count] = $$1; worst[file, $$1] = $$5; mean[file, $$1] = $$9; rails[$$1] = 1 } \
	      END { printf "%-5s %14s %14s %10s %14s %14s\n", "rail", "release worst", "this worst", "change", "release mean", "this mean"; \
	            for (number = 1; number <= count; number++) { rail = order[number]; \
	                if (!((1, rail) in worst) || !((2, rail) in worst)) { print "rail " rail " missing from a report"; bad = 1; continue } \
	                printf "%-5s %11.2f mV %11.2f mV %+7.2f mV %11.2f mV %11.2f mV\n", rail, worst[1, rail], worst[2, rail], \
	                    worst[2, rail] - worst[1, rail], mean[1, rail], mean[2, rail] } \
	            if (count == 0) { print "no rail in the reports"; bad = 1 } \
	            exit bad }' $(IR_RELEASE) $(IR_OUT)/ir.rpt | tee $(IR_OUT)/change.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_OUT   := build/ci

# Release 1.4.3's patched sources are judged under its 125 MHz
# configuration in one lane: lock, design, bench, mutants, coverage and the
# activity checks. Beside it release 1.0 keeps its lock, design and
# synthesis, the GDS comparison of release 1.4.1 meets its planted faults on
# a small layout, and release 1.3 is synthesized, placed at 8.0 ns, proved
# equal and checked before routing.
CI_STEPS     := check-tools release-design synth check-gds-layers-bad-small r13-synth r13-place r13-equiv-place \
                r13-early r13-flow-check r13-flow-check-bad
CI_BENCH_STEPS := eco143-bench eco143-coverage eco143-check-activity eco143-check-activity-bad

# $(call ci_lane,STEPS,SUMMARY): every step runs even after one fails, so
# that a run shows all its faults; the summary lists each step with its
# result and time
define ci_lane
	failed=0; for step in $(1); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then result=pass; \
	    else result=FAIL; failed=1; tail -30 $(CI_OUT)/$$step.log; fi; \
	    printf '%-22s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(2); \
	done; exit $$failed
endef

# The patched sources are made once, ahead of both lanes; the bench lane's
# lines follow the other's in the summary
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/summary.txt $(CI_OUT)/summary_bench.txt; failed=0; \
	$(MAKE) --no-print-directory eco-src eco143-src > $(CI_OUT)/eco-src.log 2>&1 || { cat $(CI_OUT)/eco-src.log; exit 1; }; \
	( $(call ci_lane,$(CI_BENCH_STEPS),$(CI_OUT)/summary_bench.txt) ) & bench=$$!; \
	( $(call ci_lane,$(CI_STEPS),$(CI_OUT)/summary.txt) ) || failed=1; \
	wait $$bench || failed=1; \
	cat $(CI_OUT)/summary_bench.txt >> $(CI_OUT)/summary.txt; \
	exit $$failed

check-tools:
	$(check_tools)

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

LINT_OUT := build/ci/lint
KIT_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Port-only modules of the kit cells that the RTL places, made from Liberty
$(LINT_OUT)/kit_cells.sv: $(RTL) scripts/kit_stubs.py
	@mkdir -p $(@D)
	python3 scripts/kit_stubs.py $@ $(KIT_LIBERTY) -- $(RTL)

# Both linters run, and either one's findings fail the target
lint: $(LINT_OUT)/kit_cells.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(TOP) \
	    $(LINT_OUT)/kit_cells.sv $(RTL) > $(LINT_OUT)/verilator.log 2>&1 \
	    && echo ok > $(LINT_OUT)/verilator.status || echo failed > $(LINT_OUT)/verilator.status
	@grep -E '^%(Warning|Error)' $(LINT_OUT)/verilator.log || true
	$(call lint_rtl,$(LINT_OUT),$(LINT_OUT)/kit_cells.sv)
	@grep -qx ok $(LINT_OUT)/verilator.status

clean-synth:
	rm -rf $(SYNTH_OUT)
