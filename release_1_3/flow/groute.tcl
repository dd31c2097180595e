# ==============================================================================
# groute.tcl : release 1.2 global routing and timing on its parasitics
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 8_cts

foreach mode $::loaded_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

# ------------------------------------------------------------------------------
# Metal5 over the turned banks
# ------------------------------------------------------------------------------

# Every pin of a turned bank faces its column or channel, so no signal needs
# to cross it. Left open, Metal5 over it became a way round to the side band
# for read words and control alike. The banks' own straps there are on
# TopMetal1. Closed over the flat banks too, Metal5 left 15 congested gcells.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set closed 0
foreach inst [$block getInsts] {
  if {[regexp [unbrace $::env(HIST_PATTERN)] [plain_name $inst]] && [$inst getOrient] in {R90 R270}} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr closed
  }
}
if {$closed != 4} {
  stage_error "$closed turned banks found, not 4"
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Only Metal3 keeps some capacity back for the detailed router. The spine
# between the middle bank rows needs every vertical track on Metal2 and
# Metal4, since the banks block both.
set_routing_capacity

set congestion [result_path 9_groute_congestion.rpt]
file delete $congestion
global_route -allow_congestion -verbose \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -guide_file [result_path 9_groute.guide]

# ------------------------------------------------------------------------------
# Design repair on the routes
# ------------------------------------------------------------------------------

# Slew, load and fanout are mended here on the global routes' parasitics,
# since the routed repair can't run design repair (tools/README.rst). The
# board-side pad nets and the forwarded data stay as they are.
set held [forwarded_data_nets]
foreach port [[ord::get_db_block] getBTerms] {
  lappend held [$port getNet]
}
foreach net $held {
  $net setDoNotTouch 1
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $::env(REPAIR_CAP_MARGIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $congestion
foreach net $held {
  $net setDoNotTouch 0
}
if {[catch {check_placement -verbose -report_file_name [result_path 9_groute_check.rpt]} message]} {
  stage_error "placement is not legal: $message"
}

# The router writes the congested gcells only when some are left
proc congested_gcells {congestion} {
  if {![file exists $congestion]} {
    return {0 {}}
  }
  set stream [open $congestion]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach name [regexp -all -inline {net:\S+} $names] {
      set name [string range $name 4 end]
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] $nets]
}
lassign [congested_gcells $congestion] overflow nets
puts "global route: $overflow congested gcells"

# The congested gcells lie where single nets reach a bank's edge (run R10).
# The nets through them are routed once more, with every other route
# standing, which finds most of them a way round.
if {$overflow > 0} {
  global_route -start_incremental
  set touched 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stage_error "congested net $name not found"
      continue
    }
    set pins [load_pins $net]
    if {[llength $pins] == 0} {
      continue
    }
    set pin [lindex $pins 0]
    $pin disconnect
    $pin connect $net
    incr touched
  }
  file delete $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  lassign [congested_gcells $congestion] overflow nets
  puts "global route: $touched nets through congested gcells routed again, $overflow congested gcells left"
}
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  stage_error "global route left $overflow congested gcells (see $congestion)"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

set report [open [result_path 9_groute_timing.rpt] w]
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
    puts [format "global route %s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $check $corner $wns $tns]
  }
}
set limits [limit_violations [result_path 9_groute_limits.rpt]]
puts $report ""
puts $report "slew, capacitance and fanout violations $limits"
puts "global route: $limits slew, capacitance and fanout violations"
close $report
foreach mode $::env(SETUP_MODES) {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 9_groute_paths_$mode.rpt]
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 9_groute_hold_$mode.rpt]
}

save_stage 9_groute 1
