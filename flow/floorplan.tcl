# ==============================================================================
# floorplan.tcl : die, core, tracks, bands, regions and trunk sites
# ==============================================================================

# Core size
#   Macros: 12 banks of 784.48 x 191.34 = 1.801 mm2 and 2 tables of 702.83 x
#   136.97 = 0.193 mm2, together 1.994 mm2. With about 0.6 mm2 of cells, 52%
#   utilization needs a core of 4.99 mm2, or 2,233 um square.
#   A pod is a turned bank (191.34), a 50 um column and a flat bank
#   (784.48): 1,025.82 wide. The column, 30 um of rows between the halos,
#   holds the registers of the turned bank's pins that face the flat banks'
#   ends, and carries their wires, since Metal5 over the turned banks is
#   closed to signals. The two flat banks across the 402 um channel make it
#   784.68 tall.
#   Width: west band 20 + pod 1,025.82 + spine 180 + pod 1,025.82 + east
#   band 10.6 = 2,262.24, or 4,713 sites of 0.48. The sites were set for
#   the first plan (bands of 80 and 50, spine 140, gaps of 20). The columns
#   take their width from the bands, which carry 22 and 19 pad nets. The
#   spine keeps the width that the lanes' nets between a pod's channel and
#   the gap between the pod rows need where they turn round the banks.
#   Height: north band 300 + pods 2 x 784.68 + gap 60 + south band 331.08
#   = 598 rows of 3.78 = 2,260.44.
#   Core area 5.114 mm2: 52% holds 2.66 mm2, or 0.665 mm2 of cells.
#
# Die size
#   From the die edge: seal ring space 70, bond pad 70 and pad 180, so the
#   pad rows end 320 um in. The core ring (offset 6, two rings of 10 with 5
#   between) needs 31 um outside the core and 8 um clear of the pads, so the
#   core starts at x = 359.52 (749 sites) and y = 362.88 (96 rows), as rows
#   and tracks count from the die origin.
#   Die: 359.52 + 2,262.24 + 360.24 = 2,982 across and 362.88 + 2,260.44 +
#   358.68 up, whole microns so that each pad row is a whole number of 1 um
#   pad sites.
#
# Pad rows
#   2,982 - 2 x 320 = 2,342 um per side for 24 pads of 80 (1,920): 23 gaps of
#   16 um filled with pad fillers and 27 um at each corner.

source $::env(FLOW_DIR)/common.tcl
load_stage 1_setup

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

set site [find_site $::env(PLACE_SITE)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x1 [expr {$::env(CORE_X0) + $::env(CORE_SITES) * [$site getWidth] / double($dbu)}]
set core_y1 [expr {$::env(CORE_Y0) + $::env(CORE_ROWS) * [$site getHeight] / double($dbu)}]

initialize_floorplan \
  -die_area  [list 0 0 $::env(DIE_SIZE) $::env(DIE_SIZE)] \
  -core_area [list $::env(CORE_X0) $::env(CORE_Y0) $core_x1 $core_y1] \
  -site      $::env(PLACE_SITE)

set plan [plan_geometry]
if {[dict get $plan east_band] < $::env(EAST_BAND) || [dict get $plan south_band] < 0} {
  stage_error "pods do not fit the core: east band [dict get $plan east_band], south band [dict get $plan south_band]"
}
puts [format "core %.2f x %.2f um, south band %.2f, east band %.2f" \
  [expr {$core_x1 - $::env(CORE_X0)}] [expr {$core_y1 - $::env(CORE_Y0)}] \
  [dict get $plan south_band] [dict get $plan east_band]]

# ------------------------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------------------------

# Both pitches on every signal layer keep the tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
                     -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Pad-wiring bands
# ------------------------------------------------------------------------------

create_blockage -region [dict get $plan west_band]
create_blockage -region [dict get $plan east_band_box]

# ------------------------------------------------------------------------------
# Clock trunk sites
# ------------------------------------------------------------------------------

# Hard blockages keep these sites free; the clock tree step finds them by
# their boxes (clock_sites) and removes them before placing the trunk buffers.
foreach box [clock_sites $plan] {
  create_blockage -region $box
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc make_fence {name boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $::env(REGION_TYPE)
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  return [odb::dbGroup_create $region $name]
}

proc join_group {group inst} {
  set old [$inst getGroup]
  if {$old ne "NULL"} {
    $old removeInst $inst
  }
  $group addInst $inst
}

# The lanes of the netlist must be those the regions are laid out for
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp [unbrace $::env(LANE_PATTERN)] [plain_name $inst] -> lane] && [lsearch $lanes $lane] < 0} {
    lappend lanes $lane
  }
}
if {[llength $lanes] != $::env(FLOW_LANES)} {
  stage_error "the netlist has [llength $lanes] lanes, the regions are set for $::env(FLOW_LANES) (FLOW_LANES)"
}

# Unit regions, seeded with the registers named in the settings
foreach name $::env(REGION_NAMES) {
  set spec $::env(REGION_$name)
  set family($name) $name
  if {[lindex $spec 0] eq "pod"} {
    set pods [lrange $spec 1 end]
    set boxes [lmap pod $pods {dict get $plan lane_box $pod}]
    foreach pod $pods {
      set pod_family($pod) $name
    }
    foreach {column north south} {west 0 1 east 2 3} {
      if {[lsearch $pods $north] >= 0 && [lsearch $pods $south] >= 0} {
        lappend boxes [dict get $plan row_gap $column]
      }
    }
  } else {
    set boxes [list [core_to_die $spec]]
  }
  set group [make_fence $name $boxes]
  set patterns [lmap pattern [env_list MEMBERS_$name] {unbrace $pattern}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [plain_name $inst]]} {
        join_group $group $inst
        break
      }
    }
  }
}

# Capture strips: 40 um along each flat bank and table and 60 um along a
# turned bank, halos included, each holding the cells that its macro's read
# data drive and the register behind a load that is a gate. The lane's fence
# is the rest of the pod channel.
set macro_keys {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp [unbrace $::env(HIST_PATTERN)] $name -> bank]} {
    lappend macro_keys $bank $inst A_DOUT $pod_family([expr {$bank / 3}])
  } elseif {[regexp [unbrace $::env(WIN_TBL_PATTERN)] $name]} {
    lappend macro_keys win_tbl $inst B_DOUT win_tbl
  } elseif {[regexp [unbrace $::env(DET_BUF_PATTERN)] $name]} {
    lappend macro_keys det_buf $inst B_DOUT det_buf
  }
}
foreach {key macro pins home} $macro_keys {
  set group [make_fence capture_$key [dict get $plan capture $key]]
  set family(capture_$key) $home
  foreach iterm [$macro getITerms] {
    if {![string match $pins* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
        foreach inst [capture_cone [$load getInst]] {
          join_group $group $inst
        }
      }
    }
  }
}

# Logic joins the region of a family (a lane with its strips, or a unit) when
# every labelled cell it touches is of that family, one level at a time.
# Registers of no region carry the label free, which spreads the same way.
set limit $::env(REGION_GROWTH_PINS)
foreach group [$block getGroups] {
  set home $family([$group getName])
  if {![info exists home_group($home)] || ![string match capture_* [$group getName]]} {
    set home_group($home) $group
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set label([$inst getName]) $family([$group getName])
  } elseif {![[$inst getMaster] isCore]} {
    continue
  } elseif {[is_register [$inst getMaster]]} {
    set label([$inst getName]) free
  } else {
    lappend candidates $inst
  }
}
set grown 0
while {[llength $candidates] > 0} {
  set joined {}
  set waiting {}
  foreach inst $candidates {
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $limit} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[info exists label($name)] && [lsearch -exact $seen $label($name)] < 0} {
          lappend seen $label($name)
        }
      }
    }
    if {[llength $seen] == 1} {
      lappend joined $inst [lindex $seen 0]
    } else {
      lappend waiting $inst
    }
  }
  if {[llength $joined] == 0} {
    break
  }
  foreach {inst home} $joined {
    set label([$inst getName]) $home
    if {$home ne "free"} {
      $home_group($home) addInst $inst
      incr grown
    }
  }
  set candidates $waiting
}
set free [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isCore] && [$inst getGroup] eq "NULL" ? 1 : [continue]}}]]
puts "$grown logic cells joined the region of their registers, $free cells stay free"

report_fences
foreach group [$block getGroups] {
  if {[llength [$group getInsts]] == 0} {
    stage_error "region [$group getName] holds no cells"
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $::env(CORE_X0)) * ($core_y1 - $::env(CORE_Y0))}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%%: cells %.3f mm2, macros %.3f mm2, core %.3f mm2" \
  $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]

save_stage 2_floorplan
