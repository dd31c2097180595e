# ==============================================================================
# release.mk : release 1.4 builds, folders and settings
# ==============================================================================

# Read by the Makefile ahead of everything else when RELEASE is 1.4.
# Release 1.4 is release 1.3's routed layout with spare-cell groups in its
# fill space. Release 1.3's layout must be built first (make r13-gds); the
# spare stage and every check work in build/r14.

include release_1_3/layout.mk
include release_1_4/spares.mk

LAYOUT_OUT        := $(R14_OUT)
LAYOUT_LAST       := $(R14_LAST)
LAYOUT_NAME_125   := bdp_chip_125-r14
LAYOUT_CONFIG_125 := signoff/bdp_chip_125_r14.toml
LAYOUT_DESIGN_125 := release_1_3/design_125.json
LAYOUT_NAME_115   := bdp_chip-r14
LAYOUT_CONFIG_115 := signoff/bdp_chip_r14.toml
LAYOUT_DESIGN_115 := eco/design.json
LAYOUT_CHECK_ROOT := build/eco/src/

LAYOUT_OWN_CHECKS_125 := check-reset-pins-bad check-reset-clock-sdf-unwindowed-bad
LAYOUT_OWN_CHECKS_115 := check-reset-pins-bad

# Release 1.4's own layout is the one whose pins still clear through the
# registers' reset pins
RESET_PINS_BAD_DIR = $(LAYOUT_SIGNOFF_DIR)

include release_1_4/checks.mk

# ------------------------------------------------------------------------------
# Reset run without a window for a reset
# ------------------------------------------------------------------------------

# Release 1.4's status, observation and BIST pins still clear through their
# registers' asynchronous reset, after the settle window of the core edge at
# which the reset reaches them. The reset run with routed delays and without
# the reset's own window is run at each corner and must fail at one of them
# on the bench's monitor of those pins. The monitor takes a change as
# launched by any of the last three core edges, so at the slow corner a clear
# that lands inside the next edge's window passes it.
RESET_UNWINDOWED_OUT = $(CHECKS_OUT)/reset_clock_unwindowed

.PHONY: check-reset-clock-sdf-unwindowed-slow check-reset-clock-sdf-unwindowed-fast
check-reset-clock-sdf-unwindowed-slow check-reset-clock-sdf-unwindowed-fast: check-reset-clock-sdf-unwindowed-%:
	@mkdir -p $(RESET_UNWINDOWED_OUT)
	-$(MAKE) --no-print-directory BIST_RUN=$(RESET_CLOCK_RUN) BIST_NETLIST_OUT=$(RESET_UNWINDOWED_OUT) \
	    "BIST_SDF_TIMING_OPTIONS=--reset-from 'core reset reaches the framer at ([0-9.]+) ns' --reset-ns $(RESET_CLOCK_RESET_NS)" \
	    check-bist-sdf-$* > $(RESET_UNWINDOWED_OUT)/$*.log 2>&1
	@log=$(RESET_UNWINDOWED_OUT)/sdf/$*/run/sim.log; \
	 test -s $$log || { echo "$$log: no run"; exit 1; }; \
	 echo "$* corner: $$(grep -c 'core output changed between core clock edges' $$log) changes of the status pins outside the windows"; \
	 grep -m3 'core output changed between core clock edges' $$log || true

.PHONY: check-reset-clock-sdf-unwindowed-bad
check-reset-clock-sdf-unwindowed-bad: check-reset-clock-sdf-unwindowed-slow check-reset-clock-sdf-unwindowed-fast
	@if grep -q 'core output changed between core clock edges' $(RESET_UNWINDOWED_OUT)/sdf/*/run/sim.log; then \
	     echo "reset run without a reset window: failed on the status pins as it must"; \
	 else \
	     echo "reset run without a reset window: not caught at either corner"; exit 1; \
	 fi
