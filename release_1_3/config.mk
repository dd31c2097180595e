# ==============================================================================
# config.mk : release 1.3 layout settings over release 1.0's
# ==============================================================================

# Each setting here replaces the one of flow/config.mk; the rest stay as
# release 1.0 has them.

# ==============================================================================
# Setup
# ==============================================================================

override export SDC_func    = release_1_3/constraints/bdp_chip_func_125.sdc
override export SDC_bist    = release_1_3/constraints/bdp_chip_bist_125.sdc
override export SDC_shift   = release_1_3/constraints/bdp_chip_shift.sdc
override export SDC_capture = release_1_3/constraints/bdp_chip_capture.sdc

# Wire and via values of every stage, with the router's estimates taken from the
# extraction rules (tools/rc_1_3.tcl)
override export RC_FILE = tools/rc_1_3.tcl

# ==============================================================================
# Placement
# ==============================================================================

# Timing-driven placement keeps none of the buffers and sizes that it tries
# on a rough placement; the repair after placement buffers each net once the
# cells stand where they stay
export PLACE_KEEP_RESIZE = 0

# ==============================================================================
# Global routing
# ==============================================================================

# Rounds of overflow removal in the first global route; at the default of 50
# a trial still lost tracks from round to round when it stopped
export GRT_CONGESTION_ITERATIONS = 100

# ==============================================================================
# Output clock
# ==============================================================================

# The out_clk divider and its buffer, with release 1.1's cells, sites and
# orientations (run R08), since the pad's rise and fall difference leaves
# the output path 50 ps of the bench's 0.5 ns phase allowance
export OUT_CLK_KEEP = {u_core/u_framer/out_clk_div$$_SDFF_PP0_} sg13g2_sdfrbpq_1 2469.60 570.78 FS \
                      {u_core/u_out_clk_buf/u_cell} sg13g2_buf_4 2486.88 642.60 FN

# ==============================================================================
# Last changes on the routed design
# ==============================================================================

# Setup slack aimed for on sign-off's parasitics at 8.0 ns: the release's
# margin of +0.05 ns and 30 ps for the wires that the stage routes after
# its repair
export ECO_SIGNOFF_SETUP_MARGIN = 0.08
# Hold slack aimed for on the same reading: the release's +0.05 ns and 10 ps
# for the wires routed after the repair
override export ECO_SIGNOFF_HOLD_MARGIN = 0.06
# Clock leaf buffers are sized down to CLOCK_LEAF_CELL where the slew at
# their sinks at the slow corner stays within CLOCK_LEAF_SLEW, in ns; 0 leaves
# them as the tree builds them. Release 1.2 keeps 0: at 0.30 the routed
# repair needed 98 more hold buffers and the layout missed the cell goal
# (run R10, third attempt).
export CLOCK_LEAF_FROM = sg13g2_buf_8
export CLOCK_LEAF_CELL = sg13g2_buf_4
export CLOCK_LEAF_SLEW ?= 0

# ==============================================================================
# Clock tree tuning after the tree is built (specification 20.7)
# ==============================================================================

# Clock gates of the netlist, which the tuning keeps in their place in the tree
export CLOCK_GATE_CELL = sg13g2_*lgcp_*
# The latest sinks are brought earlier until the latest is CLOCK_TAIL_CUT
# earlier than as built, in ns, on the placement's parasitics, or until no
# change is left; CLOCK_TAIL_MOVES bounds the rounds. The cut of 0.14 ns
# takes the latest sink past the group that signed off latest in the trials
# (pod 1's bank sample registers), with about 70 changes.
export CLOCK_TAIL_CUT = 0.14
export CLOCK_TAIL_MOVES = 3000
# Tree buffers sized down where the slew at the pins that they drive stays
# within CTS_LEAF_SLEW, in ns at the slow corner (0 leaves them as built), and
# the sinks below them stay CTS_LEAF_WINDOW or more earlier than the latest
# sink, in ns
export CTS_LEAF_SLEW ?= 0.20
export CTS_LEAF_WINDOW ?= 0
# Delay cell ahead of the out_clk buffer; empty for none
export OUT_CLK_DELAY_CELL ?= sg13g2_dlygate4sd3_1
