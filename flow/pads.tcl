# ==============================================================================
# pads.tcl : pad ring in pinout order, fillers, corners and bond pads
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 2_floorplan

# ------------------------------------------------------------------------------
# Pad rows
# ------------------------------------------------------------------------------

set row_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name bdp_corner_site -width $::env(IO_DEPTH) -height $::env(IO_DEPTH)
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
              -corner_site bdp_corner_site -offset $row_offset

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Every gap between neighbours gets a filler, so no supply pad abuts another pad
set row_start [expr {$row_offset + $::env(IO_DEPTH)}]
set row_length [expr {$::env(DIE_SIZE) - 2 * $row_start}]
set pitch [expr {$::env(IO_PAD_WIDTH) + $::env(IO_GAP)}]
foreach side {NORTH EAST SOUTH WEST} {
  set pads [env_list IO_$side]
  set count [llength $pads]
  set margin [expr {($row_length - $count * $::env(IO_PAD_WIDTH) - ($count - 1) * $::env(IO_GAP)) / 2.0}]
  if {$margin < 0 || $margin != floor($margin)} {
    stage_error "pads of side $side do not fit whole sites: margin $margin"
  }
  set index 0
  foreach pad $pads {
    if {[[ord::get_db_block] findInst $pad] eq "NULL"} {
      stage_error "pad $pad of side $side is not in the netlist"
      incr index
      continue
    }
    # North and south run west to east, east and west north to south
    if {$side eq "NORTH" || $side eq "SOUTH"} {
      set location [expr {$row_start + $margin + $index * $pitch}]
    } else {
      set location [expr {$::env(DIE_SIZE) - $row_start - $margin - $::env(IO_PAD_WIDTH) - $index * $pitch}]
    }
    place_pad -row IO_$side -location $location $pad
    incr index
  }
}

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [$inst isPlaced]} {
    lappend placed [$inst getName]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]] && ![$inst isPlaced]} {
    stage_error "pad [$inst getName] is in no side list"
  }
}

# ------------------------------------------------------------------------------
# Corners, fillers and abutment
# ------------------------------------------------------------------------------

place_corners $::env(IO_CORNER)
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$::env(IO_FILLERS)
}
connect_by_abutment

# ------------------------------------------------------------------------------
# Bond pads
# ------------------------------------------------------------------------------

set bond_offset [expr {($::env(IO_PAD_WIDTH) - $::env(IO_BONDPAD_SIZE)) / 2.0}]
place_bondpad -bond $::env(IO_BONDPAD) -offset [list $bond_offset -$::env(IO_BONDPAD_SIZE)] {*}$placed

remove_io_rows

save_stage 3_pads
