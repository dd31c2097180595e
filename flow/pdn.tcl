# ==============================================================================
# pdn.tcl : core ring, grid, macro straps and pad connections
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 4_macros

connect_supplies
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core ring and grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_CORE_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The supply pins of the macros (VDD!, VDDARRAY!, VSS!) are Metal4 stripes
# across the short side. On a flat macro Metal5 straps cross them and join
# TopMetal1.
define_pdn_grid -macro -name flat_macros -cells {RM_IHPSG13_.*} -orient {R0 MX R180 MY} \
  -halo [expr {$::env(MACRO_HALO) / 2.0}] -grid_over_boundary
add_pdn_stripe -grid flat_macros -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid flat_macros -layers {Metal4 Metal5}
add_pdn_connect -grid flat_macros -layers {Metal5 TopMetal1}

# On a turned bank those pins run level, parallel to Metal5, so TopMetal1
# straps at the same pitch cross them instead, through a Metal5 landing.
define_pdn_grid -macro -name turned_macros -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -halo [expr {$::env(MACRO_HALO) / 2.0}] -grid_over_boundary
add_pdn_stripe -grid turned_macros -layer TopMetal1 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_macros -layers {TopMetal1 TopMetal2}

pdngen

# ------------------------------------------------------------------------------
# Grid checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [result_path pdn_$net.rpt]} message]} {
    stage_error "grid of $net is not connected: $message"
  }
}

save_stage 5_pdn 1
