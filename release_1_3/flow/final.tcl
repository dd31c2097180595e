# ==============================================================================
# final.tcl : release 1.2 clock leaves, routed repair and fill cells
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 10_route

foreach mode $::loaded_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

set block [ord::get_db_block]
set rules $::env(RCX_RULES)
set_routing_capacity

# ------------------------------------------------------------------------------
# Clock leaf buffers
# ------------------------------------------------------------------------------

# The tree is built of sg13g2_buf_8 and _16, and its leaf buffers, which
# drive 8 sinks at most, drew 9.5 mW of the clock network's 15.2 mW in run
# R10's second attempt. With CLOCK_LEAF_SLEW above 0, each leaf buffer but
# the out_clk divider's is sized down where the slew at its sinks at the slow
# corner stays within it, ahead of the routed repair, which then times the
# new tree on extracted parasitics.
proc sink_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list [sta::find_scene [lindex $::env(SETUP_MODES) 0]_slow]] max 0 6]
      if {![string is double -strict $slew]} {
        stage_error "unread slew '$slew' at [get_full_name $pin]"
        continue
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc size_clock_leaves {} {
  set divider [get_nets -of_objects [get_pins [unbrace [lindex [env_list OUT_CLK_KEEP] 0]]/CLK]]
  set down 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_leaf_* $name] || [[$inst getMaster] getName] ne $::env(CLOCK_LEAF_FROM)} {
      continue
    }
    set driver [get_pins $name/X]
    if {[get_full_name [get_nets -of_objects $driver]] eq [get_full_name $divider]} {
      incr kept
      continue
    }
    replace_cell $name $::env(CLOCK_LEAF_CELL)
    if {[sink_slew $driver] > $::env(CLOCK_LEAF_SLEW)} {
      replace_cell $name $::env(CLOCK_LEAF_FROM)
      incr kept
    } else {
      incr down
    }
  }
  puts "final: $down clock leaf buffers sized down to $::env(CLOCK_LEAF_CELL), $kept kept"
}

# ------------------------------------------------------------------------------
# Design and timing repair on extracted parasitics
# ------------------------------------------------------------------------------

# The board-side nets of the pads carry loads over the pads' limits, which no
# buffer can mend. The forwarded data are held too, because with both corners
# loaded their clock's latency mixes the corners.
set held [forwarded_data_nets]
foreach port [$block getBTerms] {
  lappend held [$port getNet]
}
foreach net $held {
  $net setDoNotTouch 1
}

# Design repair inside the routed repair stops with an internal error of the
# router (tools/README.rst), so slew, load and fanout are mended by a repair
# of their own, with the changed nets routed again. It runs before and after
# the timing repair, whose new buffers can break a limit too, and even with
# no violation at the nominal RC, for the margin that the maximum RC needs.
proc repair_limits {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set limits [limit_violations [result_path 11_final_limits_$stage.rpt]]
  puts "$stage: $limits slew, capacitance and fanout violations"
  global_route -start_incremental
  if {$stage eq "routed" && $::env(CLOCK_LEAF_SLEW) > 0} {
    size_clock_leaves
  }
  repair_design -cap_margin $::env(REPAIR_CAP_MARGIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)
  detailed_placement
  global_route -end_incremental
  route_detailed \
    -output_drc [result_path 11_final_${stage}_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -or_seed $::env(OR_SEED)
}
repair_limits routed

repair_routed $::env(ECO_HOLD_MARGIN) $rules
repair_limits repaired
foreach net $held {
  $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# Plain fill only: the decap cells break Metal1 spacing next to some cells
filler_placement -prefix FILL_ $::env(FILL_CELLS)
if {[catch {check_placement -verbose -report_file_name [result_path 11_final_check.rpt]} message]} {
  stage_error "placement with fill is not legal: $message"
}
connect_supplies

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set violations [router_violations [result_path 11_final_drc.rpt]]
set antennas [check_antennas -report_file [result_path 11_final_antenna.rpt]]
puts "final: $violations router violations, $antennas antenna violations"

extract_parasitics -ext_model_file $rules
write_spef [result_path 11_final.spef]
read_spef [result_path 11_final.spef]

set report [open [result_path 11_final_timing.rpt] w]
puts $report [format "%-8s %-6s %-8s %10s %12s" mode check corner "WNS (ns)" "TNS (ns)"]
foreach mode $::env(SETUP_MODES) {
  foreach {check corner delay} {setup slow max hold fast min} {
    set scene ${mode}_$corner
    set wns {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      set wns [expr {$wns eq "" ? $slack : min($wns, $slack)}]
    }
    if {$wns eq ""} {
      stage_error "no $delay paths at $scene"
      continue
    }
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay] * 1e9}]
    puts $report [format "%-8s %-6s %-8s %10.3f %12.3f" $mode $check $corner $wns $tns]
    puts [format "final %s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $check $corner $wns $tns]
  }
}
set limits [limit_violations [result_path 11_final_limits.rpt]]
puts $report ""
puts $report "router violations  $violations"
puts $report "antenna violations $antennas"
puts $report "slew, capacitance and fanout violations $limits"
puts "final: $limits slew, capacitance and fanout violations"
close $report
foreach mode $::env(SETUP_MODES) {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 11_final_paths_$mode.rpt]
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 11_final_hold_$mode.rpt]
}

# The hand-off files come from the last stage, flow/eco.tcl

save_stage 11_final 1
