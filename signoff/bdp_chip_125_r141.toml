# ------------------------------------------------------------------------------
# bdp_chip_125_r141.toml : release 1.4.1 at the 125 MHz grade
# ------------------------------------------------------------------------------

include = "signoff/bdp_chip_125.limits.toml"
name    = "bdp_chip_125-r141"
design  = "release_1_4_1/design_125.json"

# Release 1.4.1's layout folder; another run's folder is named with -D flow=NAME
[vars]
flow = "r141/flow"

[files]
synth = "build/eco141/synth/bdp_chip.v"
def   = "build/$flow/final.def"
gds   = "build/$flow/bdp_chip.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.4 layout
# ------------------------------------------------------------------------------

# A metal-only change: every cell and fill cell of release 1.4 in its place,
# and nothing changed from Via4 up
[frozen]
start  = "build/r14/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ------------------------------------------------------------------------------
# Corners, with the pad views beside the cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
rc        = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
rc        = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
rc        = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Platform and macros
# ------------------------------------------------------------------------------

# The kit's list leaves out the pad ring's LEFs
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["release_1_3/constraints/bdp_chip_func_125.sdc"]

[[mode]]
name = "shift"
sdc  = ["release_1_3/constraints/bdp_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["release_1_3/constraints/bdp_chip_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["release_1_3/constraints/bdp_chip_bist_125.sdc"]

# ------------------------------------------------------------------------------
# Activity bench
# ------------------------------------------------------------------------------

# The chip bench again with the clock-gate and macro-read checks, which sit
# in the kit's cells and so reach inside the design. The design's own bench
# may not, so they run here, for the mutants and coverage.
[[extra_bench]]
top      = "bdp_chip_tb"
files    = ["build/eco141/src/tb/bdp_model_pkg.sv", "build/eco141/src/tb/bdp_output_phase_checks.sv",
            "build/eco141/src/tb/bdp_chip_tb.sv", "build/eco141/src/tb/bdp_activity_checks.sv"]
plusargs = ["+test=ping +seed=1",
            "+test=workload +seed=2",
            "+test=range +seed=3",
            "+test=framing +seed=4",
            "+test=ring +seed=5",
            "+test=reset_alone +seed=6",
            "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
            "+test=reset_fifo +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
            "+test=bist +seed=9",
            "+test=reset_clock +seed=10",
            "+test=reset_edge +seed=11"]

# ------------------------------------------------------------------------------
# Timing of what the specification leaves to the implementation
# ------------------------------------------------------------------------------

# The output clock as the divider buffer gives it, ahead of its pad
[[timing.clock]]
name           = "out_clk_div"
modes          = ["func", "bist"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.25]

# Status pins settle within 11.3 ns of the core clock edge at which they
# change, and keep their old value for 3.3 ns after it
[[timing.port]]
name      = "status*"
modes     = ["func", "bist"]
output_ns = [-3.3, -3.3]

[[timing.port]]
name      = "obs*"
modes     = ["func", "bist"]
output_ns = [-3.3, -3.3]

[[timing.port]]
name      = "bist_done"
modes     = ["func", "bist"]
output_ns = [-3.3, -3.3]

[[timing.port]]
name      = "bist_fail"
modes     = ["func", "bist"]
output_ns = [-3.3, -3.3]

# Tester timing at the 40 ns test period
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]

# Board drivers and loads. The SDC gives the inputs the board's edge of 1.0 ns
# as an input transition, for which this file has no key.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 5000

[[timing.macro_pin]]
name   = ["u_pad_out_*/pad", "u_pad_status_*/pad", "u_pad_obs_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_ring_sdo/pad"]
reason = "board loads of 5 pF, and 10 pF on ring_sdo, exceed the output pads' Liberty limit of 2.1 to 2.6 pF at the slow corner, while their delay tables reach 15 and 30 pF"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_fifo/write_gray", "u_core/u_fifo/flush_request", "u_core/u_fifo/overflow_toggle"]
reason = "FIFO write pointer in Gray code, flush request and overflow toggle into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_fifo/read_gray", "u_core/u_fifo/flush_level"]
reason = "FIFO read pointer in Gray code and flush level into the receive clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_fifo/storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_ring/req"]
reason = "ring request level into the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_ring/req_write", "u_core/u_ring/req_addr", "u_core/u_ring/req_data"]
reason = "request address and data, still while the request is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_regs/ack"]
reason = "acknowledge level into the ring clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_regs/ack_data"]
reason = "read data of a request, still while the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/status", "u_core/bist_done", "u_core/bist_fail", "u_core/u_mbist/bist_pass"]
reason = "status levels and BIST pass bits into the ring clock"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_en"]
reason = "outside pin into a two-flop synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx_n", "rst_ring_n"]
modes  = ["func", "bist"]
reason = "outside pins, each into a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_rx_n", "rst_ring_n"]
modes  = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester drives the resets on the test clock"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "mode pins, strapped for the whole of a mode"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are added in the layout; the chains enter on rx_data[7:0] and leave through the scan output muxes, which pass them only with test_mode high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to another"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules (its maximal deck) run too, although the chip has
# over 10,000 cells: they hold the fill rules and the least metal areas
[decks]
extra_rules = true

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The virus reads each history macro once in six cycles at 4 lanes and once
# in twelve at 2. A read takes 55.8793 pJ at A_CLK in the slow view
# (RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C, A_MEN & !A_WEN & A_REN),
# 6.98 mW at 125 MHz, and an enabled idle cycle 0 pJ. The unread cycles add
# 6.98 x 5/6 = 5.82 mW at 4 lanes and 6.98 x 11/12 = 6.40 mW at 2 lanes,
# the lane count that is built.
# Power is taken over the detection phase of the virus ping alone, between
# the two figures that the workload run prints, and power and drop at the
# slow corner, where the requirements set every target; the drop is judged
# against its 1.08 V supply
[power]
workload = "test=workload,seed=2"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
mode     = "func"
corner   = "slow_1p08V_125C"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 6.40

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The release's goals, derived in the specification's section 21.5 from a
# trial layout at 8.0 ns
[[goal]]
figure = "placed_cells"
max    = 49000

[[goal]]
figure = "cell_area_um2"
max    = 903100

# No cell added, removed, moved or resized, and only the nets that the
# change touches routed again (specification 22.4)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40
