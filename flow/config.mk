# ==============================================================================
# config.mk : layout settings of bdp_chip, by stage
# ==============================================================================

export DESIGN_NAME          = bdp_chip
export FLOW_DIR             = flow
export RESULTS_DIR          = build/flow
export NUM_CORES            = $(THREADS)

# ==============================================================================
# Setup
# ==============================================================================

export PLATFORM_DIR         = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR             = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF             = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF               = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEFS              = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                              $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export MACRO_LEFS           = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                              $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

export SLOW_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export RC_FILE              = $(PLATFORM_DIR)/setRC.tcl

export NETLIST              = build/synth/bdp_chip.v

# One constraint file per mode, the first is the mode that repair works in
export MODES                = func bist shift capture
export SDC_func             = constraints/bdp_chip_func.sdc
export SDC_bist             = constraints/bdp_chip_bist.sdc
export SDC_shift            = constraints/bdp_chip_shift.sdc
export SDC_capture          = constraints/bdp_chip_capture.sdc

# Pads are never buffers, and the clock gates and decaps are only placed by hand
export DONT_USE_CELLS       = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold \
                              sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_*

# ==============================================================================
# Floorplan
# ==============================================================================

export PLACE_SITE           = CoreSite
export DIE_SIZE             = 2982
export CORE_X0              = 359.52
export CORE_Y0              = 362.88
export CORE_SITES           = 4713
export CORE_ROWS            = 598
export TARGET_UTILIZATION   = 52
export UTILIZATION_MARGIN   = 3

export MIN_ROUTING_LAYER    = Metal1
export MAX_ROUTING_LAYER    = Metal5
export TRACK_PITCH_X        = 0.48
export TRACK_PITCH_Y        = 0.42

# Bands, measured from the core edge; the south band takes the rest of the height
export WEST_BAND            = 20
export EAST_BAND            = 10
export NORTH_BAND           = 300
export SPINE_WIDTH          = 180
export POD_ROW_GAP          = 60

# Pods: two flat banks across a 402 um channel, a turned bank at the closed end,
# and between the turned bank and the flat banks' ends a column of cells
export BANK_CHANNEL         = 402
export TURNED_BANK_GAP      = 50
export MACRO_HALO           = 10

# Clock trunk sites, held by placement blockages until the clock tree step
export CLOCK_SITE_WIDTH     = 20.16
export CLOCK_SITE_ROWS      = 2
export CLOCK_SITE_PITCH     = 150

# Regions: name, box in core coordinates (x0 y0 x1 y1) or the pods whose
# lane areas it takes ("pod 0 1"; two pods of a column take the gap between
# them too), and the registers that seed it as regular expressions on
# instance names. Logic joins the region of all the registers it touches.
# At 4 lanes each lane has a pod, at 2 lanes the two pods of a column.
export FLOW_LANES          ?= 2
ifeq ($(FLOW_LANES),4)
export REGION_NAMES         = pod0 pod1 pod2 pod3 fifo framer ring gate control
export REGION_pod0          = pod 0
export REGION_pod1          = pod 1
export REGION_pod2          = pod 2
export REGION_pod3          = pod 3
export MEMBERS_pod0         = {^u_core/g_lane\[0\]\.u_lane/} {^u_core/u_pod_0/} \
                              {^u_core/u_mbist/g_hist_collar\[[012]\]\.}
export MEMBERS_pod1         = {^u_core/g_lane\[1\]\.u_lane/} {^u_core/u_pod_1/} \
                              {^u_core/u_mbist/g_hist_collar\[[345]\]\.}
export MEMBERS_pod2         = {^u_core/g_lane\[2\]\.u_lane/} {^u_core/u_pod_2/} \
                              {^u_core/u_mbist/g_hist_collar\[[678]\]\.}
export MEMBERS_pod3         = {^u_core/g_lane\[3\]\.u_lane/} {^u_core/u_pod_3/} \
                              {^u_core/u_mbist/g_hist_collar\[(9|10|11)\]\.}
else
export REGION_NAMES         = west east fifo framer ring gate control
export REGION_west          = pod 0 1
export REGION_east          = pod 2 3
export MEMBERS_west         = {^u_core/g_lane\[0\]\.u_lane/} {^u_core/u_pod_[01]/} \
                              {^u_core/u_mbist/g_hist_collar\[[0-5]\]\.}
export MEMBERS_east         = {^u_core/g_lane\[1\]\.u_lane/} {^u_core/u_pod_[23]/} \
                              {^u_core/u_mbist/g_hist_collar\[([6-9]|10|11)\]\.}
endif
export LANE_PATTERN         = {^u_core/g_lane\[([0-9]+)\]\.u_lane/}
export REGION_fifo          = 80 1961 560 2260
export REGION_framer        = 1962 0 2211 330
export REGION_ring          = 400 0 950 330
export MEMBERS_fifo         = {^u_core/u_fifo/}
export MEMBERS_framer       = {^u_core/u_framer/}
export MEMBERS_ring         = {^u_core/u_ring/} {^u_core/u_regs/}
# Beam gate and ping sequencer beside the windows table, tracker and BIST
# sequencer below the spine, which keeps the spine for wiring
export REGION_gate          = 565 1962 790 2260
export REGION_control       = 960 0 1250 310
export MEMBERS_gate         = {^u_core/u_gate/} {^u_core/u_seq/}
export MEMBERS_control      = {^u_core/u_tracker/} {^u_core/u_mbist/[^g]}
export REGION_TYPE          = EXCLUSIVE
# Nets with more pins than this (resets, enables) do not pull logic into a region
export REGION_GROWTH_PINS   = 24

# Capture strips: the registers loaded by a macro's read data sit in a strip
# of this depth in front of its pins, halo included. Along a turned bank the
# strip is as deep as the column beside it with the flat bank's halo, so
# that the flat banks' end pins face their own strips.
export CAPTURE_DEPTH        = 40
export CAPTURE_DEPTH_TURNED = 60
# Capture cells aim this far past the macro's halo
export CAPTURE_OFFSET       = 10

# ==============================================================================
# Pads
# ==============================================================================

export IO_BONDPAD           = bondpad_70x70
export IO_BONDPAD_SIZE      = 70
export IO_SEALRING_OFFSET   = 70
export IO_DEPTH             = 180
export IO_PAD_WIDTH         = 80
export IO_GAP               = 16
export IO_CORNER            = sg13g2_Corner
export IO_FILLERS           = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                              sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# North and south from west to east, east and west from north to south
export IO_NORTH             = u_pad_rx_data_20 u_pad_rx_data_21 u_pad_rx_data_22 u_pad_rx_data_23 \
                              u_pad_rx_data_24 u_pad_rx_data_25 u_pad_rx_data_26 u_pad_rx_data_27 \
                              u_pad_rx_data_28 u_pad_rx_data_29 u_pad_rx_data_30 u_pad_rx_data_31 \
                              u_pad_iovss_n u_pad_status_0 u_pad_status_1 u_pad_vdd_n0 u_pad_vss_n0 \
                              u_pad_status_2 u_pad_status_3 u_pad_status_4 u_pad_iovdd_n \
                              u_pad_vdd_n1 u_pad_vss_n1 u_pad_core_clk
export IO_EAST              = u_pad_iovdd_e0 u_pad_out_data_15 u_pad_out_data_14 u_pad_out_data_13 \
                              u_pad_out_data_12 u_pad_out_data_11 u_pad_out_data_10 u_pad_out_data_9 \
                              u_pad_out_data_8 u_pad_vdd_e u_pad_out_valid u_pad_out_clk u_pad_out_last \
                              u_pad_vss_e u_pad_out_data_7 u_pad_out_data_6 u_pad_out_data_5 \
                              u_pad_out_data_4 u_pad_out_data_3 u_pad_out_data_2 u_pad_out_data_1 \
                              u_pad_out_data_0 u_pad_iovss_e u_pad_iovdd_e1
export IO_SOUTH             = u_pad_iovdd_s0 u_pad_rst_rx_n u_pad_test_mode u_pad_scan_en u_pad_vdd_s0 \
                              u_pad_vss_s0 u_pad_ring_clk u_pad_ring_cs_n u_pad_ring_sdi u_pad_ring_sdo \
                              u_pad_rst_ring_n u_pad_iovss_s u_pad_rst_core_n u_pad_bist_en \
                              u_pad_bist_done u_pad_bist_fail u_pad_vdd_s1 u_pad_vss_s1 u_pad_obs_0 \
                              u_pad_obs_1 u_pad_obs_2 u_pad_obs_3 u_pad_obs_4 u_pad_iovdd_s1
export IO_WEST              = u_pad_rx_data_19 u_pad_rx_data_18 u_pad_rx_data_17 u_pad_rx_data_16 \
                              u_pad_rx_data_15 u_pad_rx_data_14 u_pad_rx_data_13 u_pad_rx_data_12 \
                              u_pad_rx_data_11 u_pad_rx_data_10 u_pad_rx_valid u_pad_vdd_w \
                              u_pad_rx_clk u_pad_vss_w u_pad_rx_data_9 u_pad_rx_data_8 \
                              u_pad_rx_data_7 u_pad_rx_data_6 u_pad_rx_data_5 u_pad_rx_data_4 \
                              u_pad_rx_data_3 u_pad_rx_data_2 u_pad_rx_data_1 u_pad_rx_data_0

# ==============================================================================
# Macros
# ==============================================================================

# Bank k of pod p is u_hist_<3p+k>: k = 0 upper flat, 1 lower flat, 2 turned
export HIST_PATTERN         = {u_hist_([0-9]+)/u_macro$$}
export WIN_TBL_PATTERN      = {^u_core/u_win_tbl/u_macro$$}
export DET_BUF_PATTERN      = {^u_core/u_det_buf/u_macro$$}

# ==============================================================================
# Power grid
# ==============================================================================

export RING_WIDTH           = 10
export RING_SPACING         = 5
export RING_CORE_OFFSET     = 6
export RAIL_WIDTH           = 0.44
export TOP_STRAP_WIDTH      = 6
export TOP_STRAP_PITCH      = 75.6
export TOP_STRAP_OFFSET     = 20
# Cut columns of the via stacks from the rails to TopMetal1. Full stacks as
# wide as the 6 um straps took 12 vertical tracks of Metal2 and Metal4 at
# every row under every strap, and the straps, 37.8 um apart, always cross
# the 50 um columns beside the turned banks. Each stack carries a few
# microamps, so two columns of cuts add nothing to the drop that counts.
export RAIL_VIA_COLUMNS     = 2
export MACRO_STRAP_WIDTH    = 3
export MACRO_STRAP_PITCH    = 15
export MACRO_STRAP_OFFSET   = 3

# ==============================================================================
# Scan
# ==============================================================================

export SCAN_CHAINS          = 8
export SCAN_IN_PADS         = u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3 \
                              u_pad_rx_data_4 u_pad_rx_data_5 u_pad_rx_data_6 u_pad_rx_data_7
export SCAN_OUT_PATTERN     = {^u_core/g_scan_out\[%d\]\.u_scan_out_mux/u_cell$$}
export SCAN_ENABLE_PAD      = u_pad_scan_en
export SCAN_LOCKUP_CELL     = sg13g2_dllrq_1
export SCAN_TIE_HIGH_CELL   = sg13g2_tiehi
export SCAN_CELL_MAP        = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                              sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
# Clock trees of the chains: name and the instance that drives the tree
export SCAN_CLOCK_TREES     = rx {^u_core/u_rx_clk_mux/u_cell$$} ring {^u_core/u_ring_clk_mux/u_cell$$} \
                              core {^u_pad_core_clk$$}
# First stages of synchronizers, which never end a chain
export SCAN_SYNC_FIRST      = {/stage\[0\]}
export SCAN_PLACE_DENSITY   = 0.60

# ==============================================================================
# Buffer trees
# ==============================================================================

# Nets that reach across the core get a tree by location after each global
# placement: the scan enable and the three synchronized resets (instance and
# pin of the driver), and any other data net of more end pins than
# TREE_MIN_PINS
export TREE_NETS            = {u_pad_scan_en} p2c \
                              {u_core/u_rst_core_sync/u_bypass} X \
                              {u_core/u_rst_rx_sync/u_bypass} X \
                              {u_core/u_rst_ring_sync/u_bypass} X
export TREE_MIN_PINS        = 64
export TREE_FANOUT          = 8
export TREE_LEAF_CELL       = sg13g2_buf_4
export TREE_TRUNK_CELL      = sg13g2_buf_8
export TREE_ROOT_CELL       = sg13g2_buf_16
export TREE_INVERTER_CELL   = sg13g2_inv_8
export SCAN_ENABLE_MAX_FANOUT= 16

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY        = 0.60
export OR_SEED              = 1
export WNS_TARGET           = -0.43
export SETUP_MODES          = func bist
# Clocks that leave through a pad, with their pad
export FORWARDED_CLOCKS     = out_clk u_pad_out_clk

# ==============================================================================
# Clock tree
# ==============================================================================

# Leaf clusters stay within the cells' fanout limit of 8
export CTS_ROOT_BUF         = sg13g2_buf_16
export CTS_BUF_LIST         = sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_MAX_SKEW         = 0.25
export CTS_MAX_SLEW         = 0.15
export CTS_SETUP_MARGIN     = 0.0
# Trunk from the core clock pad through the trunk sites to its taps on the
# spine, 1 at the core's middle or 2 for the north and south halves
export CLOCK_TRUNK_PAD      = u_pad_core_clk
export CLOCK_TRUNK_CELL     = sg13g2_buf_16
export CLOCK_TRUNK_TAPS     = 2
# Longest wire that a trunk buffer drives, in um, and the trunk's layers
export CLOCK_TRUNK_REACH    = 900
export CLOCK_TRUNK_LAYERS   = Metal4-Metal5
# Spacing of the trunk nets' routing rule, in multiples of the layers' own
# (1 is no rule of their own)
export CLOCK_TRUNK_SPACING  = 2
# Free sites beside each tree buffer in the pod nearest the clock pad
export CLOCK_SPREAD_SITES   = 8
# Hold into the SRAMs' data, mask and address pins needs this margin
export HOLD_SLACK_MARGIN    = 0.1
# Data timed against a forwarded clock at their pins
export FORWARDED_DATA       = out_valid out_last out_data*
export INSERTION_LIMIT      = 3.5
export SKEW_LIMIT           = 0.6

# ==============================================================================
# Global routing
# ==============================================================================

export MIN_CLOCK_LAYER      = Metal1
export MAX_CLOCK_LAYER      = Metal5
export GRT_ADJUST_Metal2    = 0.0
export GRT_ADJUST_Metal3    = 0.15
export GRT_ADJUST_Metal4    = 0.0
export GRT_ADJUST_Metal5    = 0.0
# With Metal5 closed over the turned banks, global routing leaves one track
# of overflow in up to five gcells where a column or channel meets a bank's
# corner and the bank covers part of the gcell. The detailed router routes
# them clean (build/f1: 0 violations after two calls), so the stage takes
# up to five and fails on more.
export GRT_OVERFLOW_LIMIT   = 5
# Design repair on the routes keeps this share of each capacitance and slew
# limit in hand, since sign-off reads the slow corner with the maximum RC,
# 1.12 times the capacitance that the flow extracts
export REPAIR_CAP_MARGIN    = 15
export REPAIR_SLEW_MARGIN   = 15

# ==============================================================================
# Detailed routing
# ==============================================================================

export DROUTE_END_ITER      = 64
export DROUTE_TIME_LIMIT    = 5400
export DROUTE_EXTRA_CALLS   = 2
export ANTENNA_CELL         = sg13g2_antennanp
export ANTENNA_MARGIN       = 10

# ==============================================================================
# Timing repair on the routed design, fill and hand-off files
# ==============================================================================

export ECO_ROUNDS           = 3
# Hold into the SRAMs' BIST data missed by 18 ps at the fast corner with
# none, and with 0.05 the status pins missed by 42 ps at sign-off, which
# reads the fast corner with the minimum RC (0.88 times the flow's)
export ECO_HOLD_MARGIN      = 0.1
export RCX_RULES            = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# ==============================================================================
# Last changes on the routed design (flow/eco.tcl)
# ==============================================================================

# Sign-off times the slow corner with the maximum and the fast corner with
# the minimum RC, which it writes as the extraction with its capacitance
# unit scaled by these factors (the C_UNIT of its corner SPEF files, run
# R05), and it leaves the board-side pad nets unextracted
export SIGNOFF_C_SCALE_slow = 1.12
export SIGNOFF_C_SCALE_fast = 0.88
# Hold slack aimed for on that reading. In R05 the flow's reading put
# status[1] at +0.100 ns and sign-off at -0.052 ns; this stage's reading put
# it at -0.119 ns, 67 ps below sign-off, so the margin holds with room.
export ECO_SIGNOFF_HOLD_MARGIN = 0.05
# A read word over a macro is routed again with Metal5 closed over its wires
# there and this far round them (um)
export ECO_KEEPOUT_MARGIN   = 5
export ECO_ANTENNA_REPORT   = $(RESULTS_DIR)/eco_inputs/antenna.rpt
export ECO_KEEPOUTS         = $(RESULTS_DIR)/eco_inputs/keepouts.txt
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
