# ==============================================================================
# gds_check.mk : layer comparison of release 1.4.1's GDS with 1.4
# ==============================================================================

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# Release 1.4.1 may change Metal1 to Metal4 and Via1 to Via3 alone. Its GDS
# is compared with release 1.4's layer by layer, fill included, and every
# other layer, every label on it and every library cell must be the same.
# GDS_BEFORE has no default, because release 1.4's GDS lies outside this
# checkout.
# GDS_LAYERS_ALLOW, where a release sets it, names the layers that may
# change in place of Metal1 to Metal4 and Via1 to Via3.
GDS_BEFORE       ?=
GDS_AFTER        ?= $(GDS)
GDS_LAYERS_OUT   ?= build/checks/gds_layers
GDS_LAYERS_ALLOW ?=
GDS_LAYERS        = $(GDS_PYTHON) scripts/gds_layers.py --top $(TOP) --threads $(GDS_THREADS) \
                    $(if $(GDS_LAYERS_ALLOW),--allow $(GDS_LAYERS_ALLOW))

.PHONY: check-gds-layers check-gds-layers-bad check-gds-layers-bad-small
check-gds-layers:
	@[ -n "$(GDS_BEFORE)" ] || { echo "GDS_BEFORE names no file" >&2; exit 1; }
	$(call check_inputs,$(GDS_BEFORE) $(GDS_AFTER))
	@mkdir -p $(GDS_LAYERS_OUT)
	$(GDS_LAYERS) --before $(GDS_BEFORE) --after $(GDS_AFTER) --report $(GDS_LAYERS_OUT)/gds_layers.rpt

# Copies of GDS_LAYERS_BAD_GDS with one planted change each: a box on Metal5,
# on TopMetal1 fill, on Activ and on a layer the kit does not list, one Via4
# cut removed, a TopMetal2 label renamed in the top cell and one in a library
# cell, a Metal1 box in a library cell and a missing file must each fail, and
# a Metal2 box must pass. On the full chip this takes about four minutes. The
# small variant builds a 400 um layout from the kit's cells and takes
# seconds.
GDS_LAYERS_BAD_GDS ?= $(GDS_AFTER)
GDS_LAYERS_SAMPLE  := $(GDS_LAYERS_OUT)/small/sample.gds

check-gds-layers-bad:
	$(call check_inputs,$(GDS_LAYERS_BAD_GDS))
	@mkdir -p $(GDS_LAYERS_OUT)/bad
	$(GDS_PYTHON) tests/cases/gds_layers_bad.py $(GDS_LAYERS_BAD_GDS) $(TOP) $(GDS_LAYERS_OUT)/bad

check-gds-layers-bad-small:
	@mkdir -p $(GDS_LAYERS_OUT)/small
	$(GDS_PYTHON) tests/cases/gds_layers_sample.py $(GDS_LAYERS_SAMPLE) $(TOP)
	$(GDS_PYTHON) tests/cases/gds_layers_bad.py $(GDS_LAYERS_SAMPLE) $(TOP) $(GDS_LAYERS_OUT)/small/bad
