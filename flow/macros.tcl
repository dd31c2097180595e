# ==============================================================================
# macros.tcl : history pods, tables, halos and row cuts
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 3_pads

set plan [plan_geometry]
set block [ord::get_db_block]

proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-45s %-4s %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# ------------------------------------------------------------------------------
# History banks
# ------------------------------------------------------------------------------

# Every bank's pins are on its lower edge (LEF), so the upper flat bank stays
# R0, the lower one is mirrored (MX) and the turned bank faces its pins along
# the channel towards the spine.
set hist_pattern [unbrace $::env(HIST_PATTERN)]
set banks {}
foreach inst [$block getInsts] {
  if {[regexp $hist_pattern [plain_name $inst] -> bank]} {
    if {[dict exists $banks $bank]} {
      stage_error "two instances match history bank $bank"
    }
    dict set banks $bank $inst
  }
}
for {set bank 0} {$bank < 12} {incr bank} {
  if {![dict exists $banks $bank]} {
    stage_error "history bank $bank not found by $hist_pattern"
    continue
  }
  place_bank [dict get $banks $bank] {*}[dict get $plan bank $bank]
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

foreach {key pattern} [list win_tbl $::env(WIN_TBL_PATTERN) det_buf $::env(DET_BUF_PATTERN)] {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp [unbrace $pattern] [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_error "table $key: [llength $found] instances match $pattern"
    continue
  }
  place_bank [lindex $found 0] {*}[dict get $plan $key]
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

# Rows are cut under each macro and its halo, and a blockage over both keeps
# them free for the placer too
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set halo $::env(MACRO_HALO)
    create_blockage -region [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                                  [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}

save_stage 4_macros 1
