# ==============================================================================
# cts.tcl : clock trees, timing repair and legalization
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 7_place

# ------------------------------------------------------------------------------
# Report procedures
# ------------------------------------------------------------------------------

proc worst_slack {scene delay} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stage_error "no $delay paths at $scene"
    return 0.0
  }
  return $worst
}

# Setup at the slow corner and hold at the fast one, for every mode that is
# timed at speed
proc report_slack {stage} {
  set report [open [result_path ${stage}_timing.rpt] w]
  puts $report [format "%-8s %-6s %-8s %10s %12s" mode check corner "WNS (ns)" "TNS (ns)"]
  foreach mode $::env(SETUP_MODES) {
    foreach {check corner delay} {setup slow max hold fast min} {
      set scene ${mode}_$corner
      set wns [worst_slack $scene $delay]
      set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay] * 1e9}]
      puts $report [format "%-8s %-6s %-8s %10.3f %12.3f" $mode $check $corner $wns $tns]
      puts [format "%s %s %s %s: WNS %.3f ns, TNS %.3f ns" $stage $mode $check $corner $wns $tns]
    }
  }
  close $report
}

# Clock pins of registers and macros that a clock reaches
proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach macro [get_cells -hierarchical * -filter "ref_name=~RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
      if {[string match *CLK [get_name $pin]] && $pin ni $sinks &&
          [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Arrival of each clock at its sinks, from its port and through its pad:
# latest at the slow corner and earliest at the fast one
proc report_insertion {stage} {
  set_mode [lindex $::env(MODES) 0]
  set report [open [result_path ${stage}_clock.rpt] w]
  puts $report [format "%-10s %6s %10s %10s %10s %12s %10s" clock sinks "min (ns)" "max (ns)"                   "skew (ns)" "fast spread" verdict]
  foreach clock {core_clk rx_clk ring_clk} {
    set sinks [clock_sinks $clock]
    if {[llength $sinks] == 0} {
      stage_error "clock $clock reaches no sinks"
      continue
    }
    set late {}
    set early {}
    foreach pin $sinks {
      lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real -index 0 $late]
    set low [lindex $late 0 0]
    set high [lindex $late end 0]
    set skew [expr {$high - $low}]
    set spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set verdict -
    if {$clock eq "core_clk"} {
      set verdict [expr {$high <= $::env(INSERTION_LIMIT) && $skew <= $::env(SKEW_LIMIT) ? "met" : "MISSED"}]
    }
    puts $report [format "%-10s %6d %10.3f %10.3f %10.3f %12.3f %10s" $clock [llength $sinks]                     $low $high $skew $spread $verdict]
    puts [format "%s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns %s" $stage $clock             [llength $sinks] $low $high $skew $verdict]
    set extremes($clock) [list [lindex $late 0] [lindex $late end]]
  }
  puts $report ""
  foreach {clock pair} [array get extremes] {
    puts $report [format "%-10s earliest %8.3f  %s" $clock {*}[lindex $pair 0]]
    puts $report [format "%-10s latest   %8.3f  %s" $clock {*}[lindex $pair 1]]
  }
  foreach {clock pad} [env_list FORWARDED_CLOCKS] {
    set port [get_ports $clock]
    puts $report [format "forwarded clock %s at its pin: %.3f ns late, %.3f ns early" $clock                     [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]]
  }
  puts $report ""
  puts $report "Limits for core_clk: insertion $::env(INSERTION_LIMIT) ns, skew $::env(SKEW_LIMIT) ns at the slow corner."
  close $report
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Trunk sites
# ------------------------------------------------------------------------------

set plan [plan_geometry]
set site_boxes {}
foreach box [clock_sites $plan] {
  lappend site_boxes [lmap value $box {expr {round($value * $dbu)}}]
}
set released 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[lsearch -exact $site_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "$released of [llength $site_boxes] clock sites released"
if {$released != [llength $site_boxes]} {
  stage_error "only $released of [llength $site_boxes] clock site blockages found"
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The fences have placed the units; the tree and the repairs after it may use
# any free site. Kept closed, they pushed every tree cell into the spine and
# bands, which doubled skew and overflowed the spine.
set opened 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr opened
}
puts "$opened fences opened"

set_mode [lindex $::env(MODES) 0]
estimate_parasitics -placement

# The tree's nets stay on the default rule, because non-default rules on
# them stopped repair after the tree (ODB-0445)
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -apply_ndr none

# Tree cells that took a trunk site
set in_sites 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach site $site_boxes {
    lassign $site x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      incr in_sites
      break
    }
  }
}
puts "$in_sites clock tree cells in the trunk sites"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Constraints that follow the tree are read again, and every mode's clocks
# are propagated
set ::clock_tree_built 1
foreach mode $::loaded_modes {
  set file $::env(SDC_$mode)
  wrap_sdc_queries $file
  set failed [catch {read_sdc -mode $mode $file} message]
  unwrap_sdc_queries
  if {$failed} {
    stage_error "$file: $message"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# With both corners loaded, the forwarded clock's latency mixes them, and
# hold buffers on its data only cost them setup. Their nets are held while
# hold is repaired; the forwarded clock is judged one corner at a time at
# sign-off.
set held [forwarded_data_nets]
foreach net $held {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}

adopt_fenced_cells
report_fences
detailed_placement
if {[catch {check_placement -verbose -report_file_name [result_path 8_cts_check.rpt]} message]} {
  stage_error "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_slack 8_cts
report_insertion 8_cts
foreach mode $::env(SETUP_MODES) {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 8_cts_paths_$mode.rpt]
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 8_cts_hold_$mode.rpt]
}

save_stage 8_cts 1
