# ==============================================================================
# cts.tcl : release 1.2 clock trees, timing repair and legalization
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
# Clock trunk
# ------------------------------------------------------------------------------

# One trunk buffer in a free row of a trunk site, centred on the site grid;
# returns the net that it drives
proc trunk_buffer {site input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
  set pitch [[find_site $::env(PLACE_SITE)] getWidth]
  set row [expr {[dict exists $::trunk_rows $site] ? [dict get $::trunk_rows $site] : 0}]
  if {$row >= $::env(CLOCK_SITE_ROWS)} {
    stage_error "trunk site $site has no free row"
  }
  dict set ::trunk_rows $site [expr {$row + 1}]
  lassign [lmap value $site {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set x [expr {$x0 + ($x1 - $x0 - [$master getWidth]) / (2 * $pitch) * $pitch}]
  set y [expr {$y0 + $row * [$master getHeight]}]
  set orient ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + [$master getWidth]} {
      set orient [$candidate getOrient]
      break
    }
  }
  if {$orient eq ""} {
    stage_error "no row under the trunk site $site"
    set orient R0
  }

  set name clock_trunk_[llength $::trunk_cells]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

proc nearest_site {sites y} {
  set best 0
  for {set index 1} {$index < [llength $sites]} {incr index} {
    lassign [lindex $sites $index] x0 y0 x1 y1
    lassign [lindex $sites $best] bx0 by0 bx1 by1
    if {abs(($y0 + $y1) / 2.0 - $y) < abs(($by0 + $by1) / 2.0 - $y)} {
      set best $index
    }
  }
  return $best
}

# Sites of a path that take a buffer: each buffer drives at most the reach
# of wire, and the last site always takes one
proc spaced_sites {start sites reach} {
  set kept {}
  lassign $start x y
  set count [llength $sites]
  for {set index 0} {$index < $count} {incr index} {
    if {$index == $count - 1} {
      lappend kept [lindex $sites $index]
      break
    }
    lassign [lindex $sites [expr {$index + 1}]] x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y) > $reach} {
      set site [lindex $sites $index]
      lappend kept $site
      lassign $site x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
    }
  }
  return $kept
}

proc site_centre {site} {
  lassign $site x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

set pad [find_instance $::env(CLOCK_TRUNK_PAD)]
set root [[$pad findITerm p2c] getNet]
set root_loads [load_pins $root]
set ::trunk_cells {}
set ::trunk_nets [list $root]
set ::trunk_rows {}

# Sites along the north band, east to west, and down the spine
set spine [dict get $plan spine_x]
set band {}
set column {}
foreach site [clock_sites $plan] {
  if {[lindex $site 0] < $spine && [lindex $site 2] > $spine} {
    lappend column $site
  } else {
    lappend band $site
  }
}
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set split [nearest_site $column $middle]

# The feed runs from the pad to the site nearest the core's middle. With two
# taps, branches of equal length in buffers run from there up and down the
# spine to the sites nearest the middles of the north and south halves; the
# shorter one starts with a second buffer in the middle site.
set reach $::env(CLOCK_TRUNK_REACH)
set feed [spaced_sites [pin_point_microns [$pad findITerm p2c]] \
  [concat $band [lrange $column 0 $split]] $reach]
set net $root
foreach site $feed {
  set net [trunk_buffer $site $net]
}
if {$::env(CLOCK_TRUNK_TAPS) == 1} {
  set taps [list $net -1e9 1e9]
} else {
  set north [nearest_site $column [expr {($middle + $core_y1) / 2.0}]]
  set south [nearest_site $column [expr {($core_y0 + $middle) / 2.0}]]
  set start [site_centre [lindex $column $split]]
  set branches [list \
    [spaced_sites $start [lreverse [lrange $column $north [expr {$split - 1}]]] $reach] \
    [spaced_sites $start [lrange $column [expr {$split + 1}] $south] $reach]]
  set longest [tcl::mathfunc::max {*}[lmap branch $branches {llength $branch}]]
  set taps {}
  foreach branch $branches low [list $middle -1e9] high [list 1e9 $middle] {
    set branch_net $net
    for {set extra [llength $branch]} {$extra < $longest} {incr extra} {
      set branch_net [trunk_buffer [lindex $column $split] $branch_net]
    }
    foreach site $branch {
      set branch_net [trunk_buffer $site $branch_net]
    }
    lappend taps $branch_net $low $high
  }
}

# The trunk is routed on the top two layers, whose lower resistance lets a
# buffer drive the reach; the tap nets are left to the tree builder
set tap_nets [lmap {tap low high} $taps {set tap}]
set routed_trunk [lmap net $::trunk_nets {expr {$net in $tap_nets ? [continue] : [$net getName]}}]
route_on_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $routed_trunk]

# The pad's loads move to the tap of their half
set moved 0
foreach iterm $root_loads {
  lassign [pin_point $iterm] x y
  set y [expr {$y / double($dbu)}]
  foreach {tap low high} $taps {
    if {$y >= $low && $y < $high} {
      $iterm disconnect
      $iterm connect $tap
      incr moved
      break
    }
  }
}
puts "clock trunk: [llength $::trunk_cells] buffers, [expr {[llength $taps] / 3}] taps, $moved of [llength $root_loads] pad loads moved to the taps"
if {$moved != [llength $root_loads]} {
  stage_error "[expr {[llength $root_loads] - $moved}] loads of the core clock pad found no tap"
}

# The trunk is held, so that the tree builder takes it as it stands and
# builds the tree of the whole clock below its taps, gates and muxes
# included
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
foreach net $::trunk_nets {
  if {$net ni $tap_nets} {
    $net setDoNotTouch 1
  }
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
build_clock_tree \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

# The trunk must stand as it was built
set intact 0
foreach inst $::trunk_cells net [lrange $::trunk_nets 1 end] {
  if {[$block findInst [$inst getName]] ne "NULL" && [[$inst findITerm X] getNet] eq $net} {
    incr intact
  }
}
if {$intact != [llength $::trunk_cells]} {
  stage_error "the tree builder changed [expr {[llength $::trunk_cells] - $intact}] trunk buffers"
}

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
puts "$intact trunk buffers and $in_sites clock tree cells in the trunk sites"

# Double spacing on the trunk's own nets
if {$::env(CLOCK_TRUNK_SPACING) > 1} {
  create_ndr -name clock_trunk -spacing *$::env(CLOCK_TRUNK_SPACING)
  foreach name $routed_trunk {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "clock trunk: [llength $routed_trunk] nets on the rule clock_trunk"
}

# Tree buffers in the pod nearest the clock pad keep free sites beside them.
# The power virus draws hardest in that pod's lane logic, and the worst drop
# of R04 was at clock buffers there; the padding keeps two of them off one
# stretch of rail.
lassign [pin_point_microns [$pad findITerm p2c]] pad_x pad_y
set nearest ""
foreach pod {0 1 2 3} {
  lassign [dict get $plan pod_box $pod] x0 y0 x1 y1
  set distance [expr {abs(($x0 + $x1) / 2.0 - $pad_x) + abs(($y0 + $y1) / 2.0 - $pad_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $pod
    set nearest_distance $distance
  }
}
lassign [lmap value [dict get $plan pod_box $nearest] {expr {round($value * $dbu)}}] x0 y0 x1 y1
set spread {}
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    lappend spread [plain_name $inst]
  }
}
if {[llength $spread] > 0} {
  set_placement_padding -instances [get_cells $spread] \
    -left $::env(CLOCK_SPREAD_SITES) -right $::env(CLOCK_SPREAD_SITES)
}
puts "[llength $spread] clock tree buffers in pod $nearest keep $::env(CLOCK_SPREAD_SITES) free sites on each side"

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

# Slew, capacitance and fanout are mended here, so that the routed repair
# only mends what extraction changes. The board-side nets of the pads carry
# loads over the pads' limits, which no buffer can mend, and the forwarded
# data stay as they are for the reason given below.
set held [forwarded_data_nets]
foreach port [$block getBTerms] {
  lappend held [$port getNet]
}
foreach net $held {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# With both corners loaded, the forwarded clock's latency mixes them, and
# hold buffers on its data only cost them setup. Their nets are held while
# hold is repaired; the forwarded clock is judged one corner at a time at
# sign-off.
set held [forwarded_data_nets]
foreach net $held {
  $net setDoNotTouch 1
}
repair_hold $::env(HOLD_SLACK_MARGIN)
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

# Trunk buffers with their arrivals from the clock port, latest at the slow
# corner and earliest at the fast one
set report [open [result_path 8_cts_trunk.rpt] w]
puts $report [format "%-16s %-14s %9s %9s %10s %10s" buffer cell "x (um)" "y (um)" "late (ns)" "early (ns)"]
foreach inst $::trunk_cells {
  lassign [$inst getLocation] x y
  set pin [get_pins [$inst getName]/X]
  puts $report [format "%-16s %-14s %9.2f %9.2f %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts $report ""
puts $report "Taps: [join [lmap net $tap_nets {$net getName}] {, }]"
close $report
foreach mode $::env(SETUP_MODES) {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 8_cts_paths_$mode.rpt]
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path 8_cts_hold_$mode.rpt]
}

save_stage 8_cts 1
