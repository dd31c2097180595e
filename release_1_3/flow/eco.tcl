# ==============================================================================
# eco.tcl : release 1.3's last changes on the routed design
# ==============================================================================
#
# The stage times the routed design on OpenROAD's extraction of its DEF,
# which equals sign-off's, with the slow corner at 1.12 and the fast corner
# at 0.88 times the capacitance and the board-side nets of the pads without
# parasitics, so that each output pad drives its board load alone. It
# repairs setup and hold on that reading, puts a diode beside each pin over
# its antenna ratio, closes Metal5 over each keep-out box where a read word
# runs over a macro, routes what changed, fills again and writes the
# hand-off files.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 11_final

foreach mode $::loaded_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_capacity

# ------------------------------------------------------------------------------
# Parasitics as sign-off reads them
# ------------------------------------------------------------------------------

# Copies the extracted SPEF with the capacitance unit scaled and without the
# nets that reach a port; returns how many nets it left out
proc corner_spef {source target scale} {
  set in [open $source r]
  set out [open $target w]
  fconfigure $in -buffersize 1000000
  fconfigure $out -buffersize 1000000
  set units 0
  set dropped 0
  set inside 0
  while {[gets $in line] >= 0} {
    if {$inside} {
      lappend lines $line
      if {$line eq "*END"} {
        set inside 0
        if {[lsearch -glob $lines {\*P *}] >= 0} {
          incr dropped
        } else {
          puts $out [join $lines \n]
        }
      }
      continue
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      incr units
    } elseif {[string match {\*D_NET *} $line]} {
      set inside 1
      set lines [list $line]
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$units != 1} {
    stage_error "$source: $units capacitance units, not 1"
  }
  return $dropped
}

# Extracts, writes the nominal SPEF and reads the corner copies into the
# scenes of every mode
proc read_signoff_parasitics {tag {extracted ""}} {
  set nominal [result_path 12_eco_$tag.spef]
  if {$extracted eq ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
  } else {
    file copy -force $extracted $nominal
  }
  foreach corner {slow fast} {
    set file [result_path 12_eco_${tag}_$corner.spef]
    set dropped [corner_spef $nominal $file $::env(SIGNOFF_C_SCALE_$corner)]
    foreach mode $::loaded_modes {
      read_spef -corner ${mode}_$corner $file
    }
  }
  puts "$tag: parasitics at $::env(SIGNOFF_C_SCALE_slow) and $::env(SIGNOFF_C_SCALE_fast) times the capacitance, $dropped port nets without"
  return $nominal
}

# Worst setup at the slow and hold at the fast corner of each mode
proc timing_table {tag} {
  set rows [list [format "%-8s %-6s %-8s %10s %12s  %s" mode check corner "WNS (ns)" "TNS (ns)" "worst endpoint"]]
  foreach mode $::loaded_modes {
    foreach {check corner delay} {setup slow max hold fast min} {
      set scene ${mode}_$corner
      set worst {}
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        stage_error "no $delay paths at $scene"
        continue
      }
      set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay] * 1e9}]
      lappend rows [format "%-8s %-6s %-8s %10.3f %12.3f  %s" $mode $check $corner \
        [get_property $worst slack] $tns [get_full_name [get_property $worst endpoint]]]
    }
  }
  foreach row $rows {
    puts "$tag: $row"
  }
  return $rows
}

proc route_changes {tag} {
  route_detailed \
    -output_drc [result_path 12_eco_${tag}_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -or_seed $::env(OR_SEED)
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ------------------------------------------------------------------------------
# Inputs from the checks of the routed DEF
# ------------------------------------------------------------------------------

# Each pin of the antenna report with a violated ratio, as {net instance pin}
proc antenna_pins {file} {
  if {![file exists $file]} {
    stage_error "antenna report missing: $file"
    return {}
  }
  set stream [open $file]
  set pins {}
  set net ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        stage_error "$file: a violation outside a net and pin: $line"
        continue
      }
      # The pin follows the instance after the last unescaped slash
      if {![regexp {^(.*[^\\])/([^/]+)$} $pin -> instance terminal]} {
        stage_error "$file: pin $pin has no instance"
        continue
      }
      set entry [list $net $instance $terminal]
      if {$entry ni $pins} {
        lappend pins $entry
      }
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(Layer:|Partial|Cumulative|Required)} $line]} {
      stage_error "$file: line not understood: $line"
    }
  }
  close $stream
  return $pins
}

# Each keep-out box of the macro wire check, as
# {net macro layer x0 y0 x1 y1 {other nets}} in microns
proc keepouts {file} {
  if {![file exists $file]} {
    stage_error "keep-out list missing: $file"
    return {}
  }
  set stream [open $file]
  set boxes {}
  while {[gets $stream line] >= 0} {
    if {[llength $line] < 8} {
      stage_error "$file: line not understood: $line"
      continue
    }
    set others [lrange $line 7 end]
    if {$others eq "-"} {
      set others {}
    }
    lappend boxes [concat [lrange $line 0 6] [list $others]]
  }
  close $stream
  return $boxes
}

set pins [antenna_pins $::env(ECO_ANTENNA_REPORT)]
set boxes [keepouts $::env(ECO_KEEPOUTS)]
puts "eco: [llength $pins] antenna pins, [llength $boxes] keep-out boxes"

# ------------------------------------------------------------------------------
# Timing before the changes
# ------------------------------------------------------------------------------

# The routed design's parasitics as sign-off extracts them (extract.tcl)
remove_fillers
read_signoff_parasitics before $::env(ECO_SPEF)
set before [timing_table before]

# The board-side nets of the pads and the forwarded data stay as they are:
# no buffer mends a board load, and hold buffers would take the forwarded
# bus's setup window
set held [forwarded_data_nets]
foreach port [$block getBTerms] {
  lappend held [$port getNet]
}
foreach net $held {
  $net setDoNotTouch 1
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# The repair mends only the ends that miss the margin; its call is the
# tool's own (tools/README.rst)
source $::env(ECO_HOLD_HOOK)

# ------------------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------------------

set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach entry $pins {
  lassign $entry net_name instance_name terminal
  set net [$block findNet $net_name]
  set inst [$block findInst $instance_name]
  if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
    stage_error "antenna pin $instance_name/$terminal on $net_name is not in the design"
    continue
  }
  lassign [pin_point [$inst findITerm $terminal]] x y
  set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  destroy_wire $net
  puts "eco: diode [$diode getName] on $net_name at $instance_name/$terminal"
  incr diodes
}

# ------------------------------------------------------------------------------
# Metal closed over the keep-out boxes
# ------------------------------------------------------------------------------

set obstructions {}
set rerouted {}
foreach box $boxes {
  lassign $box net_name macro layer_name x0 y0 x1 y1 others
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    stage_error "keep-out layer $layer_name is not in the technology"
    continue
  }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  foreach name [concat [list $net_name] $others] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stage_error "keep-out net $name is not in the design"
      continue
    }
    if {$name ni $rerouted} {
      destroy_wire $net
      lappend rerouted $name
    }
  }
  puts "eco: $layer_name closed over $macro from ($x0, $y0) to ($x1, $y1) for $net_name"
}

# ------------------------------------------------------------------------------
# Placement and routing of the changes
# ------------------------------------------------------------------------------

# Only new and resized cells move; the others are locked while the changes
# are legalized
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added ($diodes diodes), $resized resized, [llength $rerouted] nets routed again for the keep-outs"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose -report_file_name [result_path 12_eco_check.rpt]} message]} {
  stage_error "placement is not legal: $message"
}
global_route -end_incremental
route_changes eco
foreach net $held {
  $net setDoNotTouch 0
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

filler_placement -prefix FILL_ $::env(FILL_CELLS)
if {[catch {check_placement -verbose -report_file_name [result_path 12_eco_fill_check.rpt]} message]} {
  stage_error "placement with fill is not legal: $message"
}
connect_supplies

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set violations [router_violations [result_path 12_eco_drc.rpt]]
set antennas [check_antennas -report_file [result_path 12_eco_antenna.rpt]]
puts "eco: $violations router violations, $antennas antenna violations"

set nominal [read_signoff_parasitics after]
set after [timing_table after]
set limits [limit_violations [result_path 12_eco_limits.rpt]]

set report [open [result_path 12_eco_timing.rpt] w]
puts $report "Timing on sign-off's reading of the extraction, before the changes"
puts $report [join $before \n]
puts $report ""
puts $report "and after them"
puts $report [join $after \n]
puts $report ""
puts $report "cells added         $added (diodes $diodes)"
puts $report "cells resized       $resized"
puts $report "keep-out boxes      [llength $boxes], nets routed again [llength $rerouted]"
puts $report "router violations   $violations"
puts $report "antenna violations  $antennas (the flow's own check)"
puts $report "slew, capacitance and fanout violations $limits"
close $report
puts "eco: $limits slew, capacitance and fanout violations"
foreach mode $::loaded_modes {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 12_eco_paths_$mode.rpt]
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 12_eco_hold_$mode.rpt]
}

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

file copy -force $nominal [result_path final.spef]
write_verilog -remove_cells [env_list FILL_CELLS] [result_path final.v]
write_def [result_path final.def]

save_stage 12_eco 1
