# ==============================================================================
# floorplan_bad.tcl : placed layout with one fault for each floorplan target
# ==============================================================================

# Writes $BAD_DEF from the placed DEF ($CHECK_DEF): a turned bank set to R0,
# two north pads swapped, a cell moved into the west band, one scan chain
# cut, the Metal3 tracks removed and a thirteenth history bank added
# unplaced. check_targets.tcl must report each of these and exit 1, the
# last as utilization when this file is given as the floorplan DEF too.

source $::env(FLOW_DIR)/common.tcl

read_views
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turned bank of pod 0
foreach inst [$block getInsts] {
  if {[regexp {u_hist_2/u_macro$} [plain_name $inst]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "fault: [plain_name $inst] set to R0"
  }
}

# Two north pads change places
set first [$block findInst u_pad_status_0]
set second [$block findInst u_pad_status_1]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
set place [$first getLocation]
$first setLocation {*}[$second getLocation]
$second setLocation {*}$place
puts "fault: u_pad_status_0 and u_pad_status_1 swapped"

# A cell in the west pad-wiring band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    $inst setLocation [expr {round(($::env(CORE_X0) + 20) * $dbu)}] [expr {round(($::env(CORE_Y0) + 3.78 * 100) * $dbu)}]
    puts "fault: [plain_name $inst] moved into the west band"
    break
  }
}

# A chain cut at its twentieth flop
set cut 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL" && [incr cut] == 20} {
    $scan_input disconnect
    puts "fault: scan input of [plain_name $inst] disconnected"
    break
  }
}

# A bank more than the floorplan was sized for
odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] fault_extra_bank
puts "fault: a thirteenth history bank added"

# No tracks on Metal3
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]]
puts "fault: Metal3 tracks removed"

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
