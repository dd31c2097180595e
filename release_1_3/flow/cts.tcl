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

# ------------------------------------------------------------------------------
# Clock tree tuning
# ------------------------------------------------------------------------------

# Three changes to the tree as built, timed on the placement's parasitics
# before any repair, so that the hold repair below times the tree as it
# stays (specification 20.7 gives the reasons, 20.6 the bounds).

proc tree_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [$inst getSourceType] eq "TIMING"
                && [regexp {_buf_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc clock_gate {inst} {
  return [string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock input of a tree buffer or gate
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Sink pins below a tree cell, through buffers and gates
proc sinks_below {inst} {
  set sinks {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [load_pins $net] {
    set load [$iterm getInst]
    if {[tree_buffer $load] || [clock_gate $load]} {
      lappend sinks {*}[sinks_below $load]
    } elseif {[dict exists $::tune_sinks [plain_name $load]/[[$iterm getMTerm] getName]]} {
      lappend sinks [plain_name $load]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc late_arrival {pin} {
  if {[dict exists $::tune_sinks $pin]} {
    return [get_property [dict get $::tune_sinks $pin] arrival_max_rise]
  }
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tune_arrivals {} {
  set arrivals {}
  foreach {name pin} $::tune_sinks {
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# The slew at the slow corner at the pins that a driver drives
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

set_mode [lindex $::env(MODES) 0]
set ::tune_sinks {}
set ::tune_iterms {}
# Only sinks of the core clock's own tree are tuned: the receive and ring
# trees behind their test muxes, whose registers capture ports, stay as
# built. A sink is the core clock's where the way up from it through tree
# buffers and clock gates ends at a trunk buffer.
proc core_tree {cell} {
  if {[dict exists $::core_tree_cells $cell]} {
    return [dict get $::core_tree_cells $cell]
  }
  set core 0
  if {[string match clock_trunk_* [$cell getName]]} {
    set core 1
  } elseif {[tree_buffer $cell] || [clock_gate $cell]} {
    set input [clock_input $cell]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [net_driver [$input getNet]] ne "NULL"} {
      set core [core_tree [net_driver [$input getNet]]]
    }
  }
  dict set ::core_tree_cells $cell $core
  return $core
}
set ::core_tree_cells {}
set other 0
foreach pin [clock_sinks core_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![core_tree $driver]} {
    incr other
    continue
  }
  dict set ::tune_sinks [get_full_name $pin] $pin
  dict set ::tune_iterms [get_full_name $pin] $iterm
}
puts "clock tuning: $other sinks of the receive and ring trees left out"
estimate_parasitics -placement
set arrivals [tune_arrivals]
set values [lsort -real [dict values $arrivals]]
set first_min [lindex $values 0]
set first_max [lindex $values end]
puts [format "clock tuning: %d core_clk sinks, %.3f to %.3f ns as built" [llength $values] $first_min $first_max]

# 1. The latest branches. The tree builder gives some branches behind the
# lane clock gates more levels than their sinks need, so that the last
# sinks come 0.19 ns later than release 1.1's (run R10). A cell on the way
# to the latest sink is moved up one level, onto the input net of the
# buffer that drives it, where that net has room under the fanout limit.
# The move stays only if, timed again, the latest sink comes earlier and no
# sink comes earlier than the earliest sink as built; else it is taken back
# and the next cell down the way is tried. The latest sink is taken again
# after each move that stays, until it is CLOCK_TAIL_CUT earlier than as
# built or no move is left. Buffers left without loads are taken out.
set target [expr {$first_max - $::env(CLOCK_TAIL_CUT)}]
set moves 0
set sized 0
set tried 0
set stuck {}
set emptied {}
# Changes that were tried and taken back since the last one that stayed
set failed {}
for {set round 0} {$round < $::env(CLOCK_TAIL_MOVES)} {incr round} {
  set latest ""
  foreach {pin arrival} $arrivals {
    if {$pin in $stuck} {
      continue
    }
    if {$latest eq "" || $arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  if {$latest eq "" || $latest_arrival <= $target} {
    break
  }
  set current_max [tcl::mathfunc::max {*}[dict values $arrivals]]
  # The way from the sink up to the first cell that is neither a tree
  # buffer nor a clock gate
  set way {}
  set cell [net_driver [[dict get $::tune_iterms $latest] getNet]]
  while {$cell ne "NULL" && ([tree_buffer $cell] || [clock_gate $cell])} {
    lappend way $cell
    set input [clock_input $cell]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set cell [net_driver [$input getNet]]
  }
  # Highest cell first: a move there takes the most late sinks along. A
  # buffer on the way that is sized up from CLOCK_LEAF_FROM to
  # CTS_ROOT_BUF is tried last, leaf first.
  set actions {}
  foreach cell [lreverse $way] {
    lappend actions [list move $cell]
  }
  foreach cell $way {
    if {[tree_buffer $cell] && [[$cell getMaster] getName] eq $::env(CLOCK_LEAF_FROM)} {
      lappend actions [list size $cell]
    }
  }
  set moved 0
  foreach action $actions {
    lassign $action kind cell
    set key [list $kind [$cell getName]]
    if {$key in $failed} {
      continue
    }
    if {$kind eq "move"} {
      set input [clock_input $cell]
      set lower [$input getNet]
      set parent [net_driver $lower]
      if {$parent eq "NULL" || ![tree_buffer $parent]} {
        continue
      }
      set upper [[clock_input $parent] getNet]
      if {[$upper isDoNotTouch] || [llength [load_pins $upper]] >= $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      $input disconnect
      $input connect $upper
    } else {
      replace_cell [plain_name $cell] $::env(CTS_ROOT_BUF)
    }
    incr tried
    estimate_parasitics -placement
    set trial [tune_arrivals]
    set values [lsort -real [dict values $trial]]
    if {[dict get $trial $latest] < $latest_arrival - 0.005 &&
        [lindex $values end] <= $current_max && [lindex $values 0] >= $first_min} {
      if {$kind eq "move"} {
        puts [format "clock tuning: %s moved above %s; %s from %.3f to %.3f ns" [plain_name $cell] \
          [plain_name $parent] $latest $latest_arrival [dict get $trial $latest]]
        if {[llength [load_pins $lower]] == 0} {
          lappend emptied $parent
        }
        incr moves
      } else {
        puts [format "clock tuning: %s sized up to %s; %s from %.3f to %.3f ns" [plain_name $cell] \
          $::env(CTS_ROOT_BUF) $latest $latest_arrival [dict get $trial $latest]]
        incr sized
      }
      set arrivals $trial
      set moved 1
      set failed {}
      break
    }
    lappend failed $key
    if {$kind eq "move"} {
      $input disconnect
      $input connect $lower
    } else {
      replace_cell [plain_name $cell] $::env(CLOCK_LEAF_FROM)
    }
    estimate_parasitics -placement
  }
  if {!$moved} {
    lappend stuck $latest
  }
}
foreach parent $emptied {
  set net [output_net $parent]
  odb::dbInst_destroy $parent
  odb::dbNet_destroy $net
}
estimate_parasitics -placement
set arrivals [tune_arrivals]
set values [lsort -real [dict values $arrivals]]
puts [format "clock tuning: %d moves and %d buffers sized up of %d tried, %d buffers taken out, %d sinks left as they were; %.3f to %.3f ns" \
  $moves $sized $tried [llength $emptied] [llength $stuck] [lindex $values 0] [lindex $values end]]
set tail_max [lindex $values end]

# 2. Buffer sizes. A buffer of the core clock's tree that drives no macro
# is sized down from CLOCK_LEAF_FROM to CLOCK_LEAF_CELL where the slew at
# the pins that it drives stays within CTS_LEAF_SLEW at the slow corner and
# the sinks below it stay CTS_LEAF_WINDOW or more earlier than the latest
# sink after step 1. The leaf buffers, which drive sinks only, go first and
# the buffers inside the tree second; in each pass all are sized down
# together and those that miss either bound are sized back, in up to three
# rounds. The leaf buffers alone drew 9.5 mW of the clock network's 15.2 mW
# in run R10.
proc size_down_pass {names limit} {
  foreach name $names {
    replace_cell $name $::env(CLOCK_LEAF_CELL)
  }
  set down $names
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set back {}
    foreach name $down {
      set late 0.0
      foreach pin [sinks_below [[ord::get_db_block] findInst $name]] {
        set late [expr {max($late, [late_arrival $pin])}]
      }
      if {[sink_slew [get_pins $name/X]] > $::env(CTS_LEAF_SLEW) || $late > $limit} {
        lappend back $name
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      replace_cell $name $::env(CLOCK_LEAF_FROM)
    }
    set down [lmap name $down {expr {$name in $back ? [continue] : $name}}]
  }
  return $down
}

set divider [unbrace [lindex [env_list OUT_CLK_KEEP] 0]]
if {$::env(CTS_LEAF_SLEW) > 0} {
  set leaves {}
  set inner {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![tree_buffer $inst] || [[$inst getMaster] getName] ne $::env(CLOCK_LEAF_FROM) || ![core_tree $inst]} {
      continue
    }
    set kind leaf
    foreach iterm [load_pins [output_net $inst]] {
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [plain_name $load] eq $divider} {
        set kind ""
        break
      }
      if {[tree_buffer $load] || [clock_gate $load]} {
        set kind inner
      }
    }
    if {$kind eq "leaf"} {
      lappend leaves [plain_name $inst]
    } elseif {$kind eq "inner"} {
      lappend inner [plain_name $inst]
    }
  }
  set limit [expr {$tail_max - $::env(CTS_LEAF_WINDOW)}]
  set leaves_down [size_down_pass $leaves $limit]
  set inner_down [size_down_pass $inner $limit]
  estimate_parasitics -placement
  set arrivals [tune_arrivals]
  set values [lsort -real [dict values $arrivals]]
  puts [format "clock tuning: %d of %d leaf buffers and %d of %d inner buffers sized down to %s; %.3f to %.3f ns" \
    [llength $leaves_down] [llength $leaves] [llength $inner_down] [llength $inner] $::env(CLOCK_LEAF_CELL) \
    [lindex $values 0] [lindex $values end]]
}

# 3. The forwarded clock. Release 1.2's divider drives its buffer with a
# sharp edge, 0.38 ns sooner than release 1.1's, whose output net was slow,
# and the output bus lost that much setup margin (run R10). A delay cell
# between the divider and its buffer gives it back; the divider, the buffer
# and the buffer's pad net stay as they are.
if {$::env(OUT_CLK_DELAY_CELL) ne ""} {
  set buffer [$block findInst [unbrace [lindex [env_list OUT_CLK_KEEP] 5]]]
  set input [$buffer findITerm A]
  $buffer setDoNotTouch 0
  set master [[ord::get_db] findMaster $::env(OUT_CLK_DELAY_CELL)]
  set delay [odb::dbInst_create $block $master out_clk_delay]
  set net [odb::dbNet_create $block out_clk_delay_net]
  set source [$input getNet]
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $source
  [$delay findITerm X] connect $net
  lassign [$buffer getLocation] x y
  $delay setLocation [expr {$x - [$master getWidth]}] $y
  $delay setOrient [$buffer getOrient]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  estimate_parasitics -placement
  puts [format "clock tuning: %s ahead of the out_clk buffer, %.3f ns at the slow corner" \
    $::env(OUT_CLK_DELAY_CELL) [expr {[late_arrival [plain_name $buffer]/A] - [late_arrival out_clk_delay/A]}]]
}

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
