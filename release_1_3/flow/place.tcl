# ==============================================================================
# place.tcl : release 1.2 placement, design repair and legalization
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 6_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Output clock cells
# ------------------------------------------------------------------------------

# The out_clk divider and its buffer take release 1.1's sites and cells. The
# buffer and its pad net are held from repairs. The divider can't be, since
# the scan enable tree is built again on its pins.
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
foreach {name master x y orient} [env_list OUT_CLK_KEEP] {
  set inst [$block findInst [unbrace $name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    stage_error "out_clk cell [unbrace $name] is not a $master"
    continue
  }
  $inst setOrient [dict get $orients $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "out_clk cell [unbrace $name] kept as $master at ($x, $y) $orient"
}
set pad_net [[[$block findInst [unbrace [lindex [env_list OUT_CLK_KEEP] 5]]] findITerm X] getNet]
[$block findInst [unbrace [lindex [env_list OUT_CLK_KEEP] 5]]] setDoNotTouch 1
$pad_net setDoNotTouch 1

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

# Synthesis hands its fanout trees over as plain buffers, which placement is
# to take out and build anew. Placement here leaves the netlist as it is, so
# they are taken out first, and the repair after placement buffers each net
# where its cells stand.
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^_[0-9]+_$} [$inst getName]] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
puts "[llength $names] synthesis buffers taken out"
if {[llength $names] > 0} {
  remove_buffers {*}$names
}

place_global -timing_driven -density $::env(PLACE_DENSITY)

# The placer buffers nets of thousands of loads as chains; these are built
# again as trees by location
set index 0
foreach net [tree_nets] {
  set part_index 0
  foreach part [strip_buffers $net tree_$index] {
    build_buffer_tree $part tree_${index}_$part_index $::env(TREE_FANOUT) \
      $::env(TREE_LEAF_CELL) $::env(TREE_TRUNK_CELL) $::env(TREE_ROOT_CELL)
    incr part_index
  }
  incr index
}

# Repair would string slew buffers along the trees' long upper nets, so
# these are held while it runs
set held [concat [tree_nets] $::tree_nets_made]
foreach net $held {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
adopt_fenced_cells
report_fences

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

# The placer gathers a strip's registers round the logic they feed, up to
# 450 um from their pins. Each cell that a read data pin drives, with the
# gates and register behind it, is put in front of that pin; the legalizer
# then spreads them within the strip.
proc read_data_cells {net} {
  set cells {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![[$inst getMaster] isCore]} {
      continue
    }
    if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend cells {*}[read_data_cells [$output getNet]]
        }
      }
    } else {
      lappend cells {*}[capture_cone $inst]
    }
  }
  return $cells
}

# Distance from a pin's box to a region box, in database units
proc box_distance {box pin} {
  set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

# Tie cells on a macro pin go in front of it like the capture cells, so that
# each stays a short net
proc tie_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Cells aim past the halo, so that the legalizer spreads them both ways
# rather than all away from the macro
set clearance [expr {round(($::env(MACRO_HALO) + $::env(CAPTURE_OFFSET)) * $dbu)}]
set moved 0
set ties 0
foreach macro [$block getInsts] {
  set name [plain_name $macro]
  if {[regexp [unbrace $::env(HIST_PATTERN)] $name -> key]} {
    set pins A_DOUT*
  } elseif {[regexp [unbrace $::env(WIN_TBL_PATTERN)] $name]} {
    lassign {win_tbl B_DOUT*} key pins
  } elseif {[regexp [unbrace $::env(DET_BUF_PATTERN)] $name]} {
    lassign {det_buf B_DOUT*} key pins
  } else {
    continue
  }
  set group [$block findGroup capture_$key]
  set strips [[$group getRegion] getBoundaries]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[string match $pins [[$iterm getMTerm] getName]]} {
      set cells [read_data_cells [$iterm getNet]]
    } elseif {[$iterm isInputSignal]} {
      set cells [tie_cells [$iterm getNet]]
      incr ties [llength $cells]
    } else {
      continue
    }
    set box [$iterm getBBox]
    set strip [lindex $strips 0]
    foreach candidate $strips {
      if {[box_distance $candidate $box] < [box_distance $strip $box]} {
        set strip $candidate
      }
    }
    foreach cell $cells {
      if {[$cell getGroup] eq "NULL"} {
        $group addInst $cell
      } elseif {[$cell getGroup] ne $group} {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      set x [expr {max([$strip xMin], min([$strip xMax] - $width, ([$box xMin] + [$box xMax]) / 2))}]
      set y [expr {max([$strip yMin], min([$strip yMax] - $height, ([$box yMin] + [$box yMax]) / 2))}]
      if {[$box xMax] <= [$strip xMin]} {
        set x [expr {[$strip xMin] + $clearance}]
      } elseif {[$box xMin] >= [$strip xMax]} {
        set x [expr {[$strip xMax] - $clearance - $width}]
      }
      if {[$box yMax] <= [$strip yMin]} {
        set y [expr {[$strip yMin] + $clearance}]
      } elseif {[$box yMin] >= [$strip yMax]} {
        set y [expr {[$strip yMax] - $clearance - $height}]
      }
      $cell setLocation $x $y
      incr moved
    }
  }
}
puts "$moved capture and tie cells put in front of their pins ($ties ties)"

detailed_placement
if {[catch {check_placement -verbose -report_file_name [result_path 7_place_check.rpt]} message]} {
  stage_error "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Depth and largest fanout of the buffers and inverters below a net
proc tree_shape {net {depth 0}} {
  set levels $depth
  set widest [llength [load_pins $net]]
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lassign [tree_shape [$pin getNet] [expr {$depth + 1}]] deeper wider
          set levels [expr {max($levels, $deeper)}]
          set widest [expr {max($widest, $wider)}]
        }
      }
    }
  }
  return [list $levels $widest]
}

set scan_enable [[[$block findInst $::env(SCAN_ENABLE_PAD)] findITerm p2c] getNet]
set leaves [llength [lindex [buffer_cone $scan_enable] 1]]
lassign [tree_shape $scan_enable] levels widest
puts "scan enable: $leaves pins below $levels buffer levels, largest fanout $widest"
if {$widest > $::env(SCAN_ENABLE_MAX_FANOUT)} {
  stage_error "scan enable tree has a net of fanout $widest"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# A clock forwarded through a pad is ideal until the tree is built, while its
# data already pass their pads, so its group reads short by the clock pad's
# delay. The verdict adds that delay back to the forwarded clock's group.
set pad_delay [dict create]
foreach {clock pad} [env_list FORWARDED_CLOCKS] {
  set edges [get_timing_edges -from [get_pins $pad/c2p] -to [get_pins $pad/pad]]
  if {[llength $edges] != 1} {
    stage_error "forwarded clock $clock: no arc through pad $pad"
    continue
  }
  dict set pad_delay $clock [expr {max([get_property $edges delay_max_rise], [get_property $edges delay_max_fall])}]
}

set report [open [result_path 7_place_timing.rpt] w]
puts $report [format "%-8s %-16s %10s %12s" mode "path group" "WNS (ns)" "with pad"]
foreach mode $::env(SETUP_MODES) {
  set wns($mode) 0.0
  foreach end [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 1 -sort_by_slack] {
    set group [$end path_group]
    set slack [get_property $end slack]
    set corrected [expr {[dict exists $pad_delay $group] ? $slack + [dict get $pad_delay $group] : $slack}]
    set wns($mode) [expr {min($wns($mode), $corrected)}]
    puts $report [format "%-8s %-16s %10.3f %12.3f" $mode $group $slack $corrected]
  }
}
puts $report ""
puts $report [format "%-8s %-8s %10s %12s %10s" mode corner "WNS (ns)" "TNS (ns)" "target"]
foreach mode $::env(SETUP_MODES) {
  set scene [sta::find_scene ${mode}_slow]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  set verdict [expr {$wns($mode) >= $::env(WNS_TARGET) ? "met" : "MISSED"}]
  puts $report [format "%-8s %-8s %10.3f %12.3f %10s" $mode slow $wns($mode) $tns $verdict]
  puts [format "timing %s slow: WNS %.3f ns (%s %.2f)" $mode $wns($mode) $verdict $::env(WNS_TARGET)]
}
puts $report ""
puts $report "TNS is as read, without the forwarded clock's pad delay."
dict for {clock delay} $pad_delay {
  puts $report [format "forwarded clock %s: %.3f ns in its pad" $clock $delay]
}
close $report
foreach mode $::env(SETUP_MODES) {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 7_place_paths_$mode.rpt]
}

# ------------------------------------------------------------------------------
# History read paths
# ------------------------------------------------------------------------------

# Each A_DOUT bit, its worst path at the slow corner and the Manhattan
# distance from the macro pin to the register that captures it
proc pin_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set hist_pattern [unbrace $::env(HIST_PATTERN)]
set report [open [result_path 7_place_dout.rpt] w]
puts $report [format "%-5s %-12s %-58s %9s %9s" bank pin "capture register" "slack" "distance"]
set summary {}
foreach macro [$block getInsts] {
  set inst [plain_name $macro]
  if {![regexp $hist_pattern $inst -> bank]} {
    continue
  }
  set worst_slack 1e9
  set farthest 0.0
  for {set bit 0} {$bit < 64} {incr bit} {
    set iterm [$macro findITerm "A_DOUT\[$bit\]"]
    lassign [pin_center $iterm] x y
    # Every register that the bit reaches: the lane's capture flop and the
    # BIST collar's
    set ends [find_timing_paths -through [get_pins "$inst/A_DOUT\[$bit\]"] -path_delay max \
                -scenes func_slow -group_path_count 8 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $report [format "%-5d %-12s %-58s %9s %9s" $bank A_DOUT\[$bit\] "no path" - -]
      stage_error "bank $bank A_DOUT\[$bit\] has no timed path"
      continue
    }
    foreach end $ends {
      set slack [get_property $end slack]
      set load [sta::sta_to_db_pin [get_property $end endpoint]]
      if {$load eq "NULL"} {
        set port [sta::sta_to_db_port [get_property $end endpoint]]
        set register "port [$port getName]"
        lassign [pin_center [lindex [$port getBPins] 0]] lx ly
      } else {
        set register [plain_name [$load getInst]]
        lassign [pin_center $load] lx ly
      }
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      set worst_slack [expr {min($worst_slack, $slack)}]
      set farthest [expr {max($farthest, $distance)}]
      puts $report [format "%-5d %-12s %-58s %9.3f %9.1f" $bank A_DOUT\[$bit\] $register $slack $distance]
    }
  }
  lappend summary [list $bank $worst_slack $farthest]
}
puts $report ""
puts $report [format "%-5s %12s %18s" bank "worst slack" "farthest (um)"]
foreach row [lsort -integer -index 0 $summary] {
  puts $report [format "%-5d %12.3f %18.1f" {*}$row]
  puts [format "bank %2d: worst A_DOUT slack %.3f ns, farthest capture %.1f um" {*}$row]
}
close $report

save_stage 7_place 1
