# ==============================================================================
# scan.tcl : scan flop swap, first placement and chain stitching
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 5_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "pad $pad not found"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "pad $pad has no net on $pin"
  }
  return $net
}

proc output_net {inst pin prefix} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${prefix}_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Each flop is rebuilt on its scan twin with the same name, pins and group;
# the enable goes to the scan_en pad, the scan input stays open until stitching.
set scan_map [dict create {*}$::env(SCAN_CELL_MAP)]
set scan_enable [pad_net $::env(SCAN_ENABLE_PAD) p2c]
set swapped 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $scan_map $old]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $scan_map $old]]
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "swapped $swapped flops for scan flops"
connect_supplies

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

place_global -density $::env(SCAN_PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set tree_roots {}
foreach {tree pattern} [env_list SCAN_CLOCK_TREES] {
  lappend tree_roots $tree [unbrace $pattern]
}

# A register's tree is found by walking back from its clock pin through
# buffers, inverters, gates and dividers to one of the tree roots.
proc clock_tree {net {depth 0}} {
  if {[info exists ::tree_of($net)]} {
    return $::tree_of($net)
  }
  set tree none
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && $depth < 64} {
    foreach {name pattern} $::tree_roots {
      if {[regexp $pattern [plain_name $driver]]} {
        set tree $name
      }
    }
    if {$tree eq "none"} {
      foreach pin {CLK A A0 GATE} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set tree [clock_tree [$input getNet] [expr {$depth + 1}]]
          break
        }
      }
    }
  }
  set ::tree_of($net) $tree
  return $tree
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set sync_patterns [lmap pattern [env_list SCAN_SYNC_FIRST] {unbrace $pattern}]
set scan_masters [dict values $scan_map]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set tree [expr {$clock eq "NULL" ? "none" : [clock_tree $clock]}]
  if {$tree eq "none"} {
    stage_error "scan flop [$inst getName] is on no known clock tree"
    continue
  }
  set sync 0
  foreach pattern $sync_patterns {
    if {[regexp $pattern [plain_name $inst]]} {
      set sync 1
    }
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $tree $sync]
}

# A synchronizer's first stage may feed only its second stage, so in a chain
# the second stage follows it at once. The second stage rides with the first
# from here on and is put back after ordering.
set by_name {}
foreach flop $flops {
  dict set by_name [plain_name [lindex $flop 0]] $flop
}
set partner {}
set riders {}
foreach flop $flops {
  if {![lindex $flop 4]} {
    continue
  }
  set name [plain_name [lindex $flop 0]]
  set second [regsub {stage\[0\]} $name {stage[1]}]
  if {$second ne $name && [dict exists $by_name $second]} {
    dict set partner $name [dict get $by_name $second]
    dict set riders $second 1
  }
}
set flops [lmap flop $flops {expr {[dict exists $riders [plain_name [lindex $flop 0]]] ? [continue] : $flop}}]
puts "[dict size $partner] synchronizer first stages chained with their second stage"

# Eight slabs of equal count from south to north; chain i starts at the west
# pad rx_data[i] and ends at the east output mux of out_data[i]. Inside a
# slab the flops go tree by tree, then in 100 um columns from west to east,
# up and down by turns, so each chain changes tree at most twice.
set chains $::env(SCAN_CHAINS)
set flops [lsort -real -index 2 $flops]
set total [expr {[llength $flops] + [dict size $partner]}]
set tree_rank [dict create rx 0 ring 1 core 2]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set slab {}
  set filled 0
  while {$filled < $count && $start < [llength $flops]} {
    set flop [lindex $flops $start]

    # A pair that would overfill the slab waits for the next slab, and the
    # nearest single flop to the north takes its place
    if {$filled + 2 > $count && [dict exists $partner [plain_name [lindex $flop 0]]]} {
      for {set next [expr {$start + 1}]} {$next < [llength $flops]} {incr next} {
        set other [lindex $flops $next]
        if {![dict exists $partner [plain_name [lindex $other 0]]]} {
          lset flops $next $flop
          lset flops $start $other
          set flop $other
          break
        }
      }
    }
    lappend slab $flop
    incr start
    incr filled [expr {[dict exists $partner [plain_name [lindex $flop 0]]] ? 2 : 1}]
  }
  set keyed {}
  foreach flop $slab {
    lassign $flop inst x y tree sync
    set column [expr {int($x / 100)}]
    set along [expr {$column % 2 ? -$y : $y}]
    set rank [expr {[dict exists $tree_rank $tree] ? [dict get $tree_rank $tree] : 3}]
    lappend keyed [list [format "%d %05d %012.3f" $rank $column [expr {$along + 1e6}]] {*}$flop]
  }
  set order [lmap item [lsort -index 0 $keyed] {lrange $item 1 end}]

  # A synchronizer's first stage never starts or ends a chain
  foreach end {0 end} step {1 -1} {
    set index [expr {$end eq "end" ? [llength $order] - 1 : 0}]
    set swap $index
    while {$swap >= 0 && $swap < [llength $order] && [lindex $order $swap 4]} {
      incr swap $step
    }
    if {$swap < 0 || $swap >= [llength $order]} {
      stage_error "chain $chain holds only synchronizer first stages"
    } elseif {$swap != $index} {
      set held [lindex $order $index]
      lset order $index [lindex $order $swap]
      lset order $swap $held
    }
  }

  # Second stages back behind their first
  set expanded {}
  foreach flop $order {
    lappend expanded $flop
    set name [plain_name [lindex $flop 0]]
    if {[dict exists $partner $name]} {
      lappend expanded [dict get $partner $name]
    }
  }
  set chain_order($chain) $expanded
}
if {$start != [llength $flops]} {
  stage_error "[expr {[llength $flops] - $start}] flops left out of the chains"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [[ord::get_db] findMaster $::env(SCAN_TIE_HIGH_CELL)]
set out_pattern [unbrace $::env(SCAN_OUT_PATTERN)]
set scan_in_pads [env_list SCAN_IN_PADS]
set report [open [result_path scan_chains.rpt] w]
puts $report [format "%-6s %-18s %-42s %6s %8s %10s  %s" chain "scan in" "scan out" flops lockups "wire (um)" trees]

for {set chain 0} {$chain < $chains} {incr chain} {
  set order $chain_order($chain)
  set pad [lindex $scan_in_pads $chain]
  set previous_net [pad_net $pad p2c]
  set previous {}
  set lockups 0
  set wire 0.0
  set trees {}
  set px 0
  set py 0
  foreach flop $order {
    lassign $flop inst x y tree sync
    if {$previous ne ""} {
      lassign $previous previous_inst px py previous_tree
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      if {$tree ne $previous_tree} {
        # Lock-up latch on the launching tree, open while its clock is low
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
        set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$lockups"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
        [$latch findITerm Q] connect $previous_net
        foreach cell [list $latch $tie] {
          $cell setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
          $cell setPlacementStatus PLACED
        }
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q scan_q]
    set previous $flop
    if {[lsearch -exact $trees $tree] < 0} {
      lappend trees $tree
    }
  }

  # The last flop drives the scan input of the output mux, tied low until now
  set mux_name [format $out_pattern $chain]
  set mux {}
  foreach inst [$block getInsts] {
    if {[regexp $mux_name [plain_name $inst]]} {
      lappend mux $inst
    }
  }
  if {[llength $mux] != 1} {
    stage_error "chain $chain: [llength $mux] instances match $mux_name"
    continue
  }
  set mux [lindex $mux 0]
  set input [$mux findITerm A1]
  set tied [$input getNet]
  $input disconnect
  $input connect $previous_net
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie_cell [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tied
  }
  puts $report [format "%-6d %-18s %-42s %6d %8d %10.0f  %s" $chain $pad [plain_name $mux] \
    [llength $order] $lockups $wire [join $trees ,]]
}
close $report

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

set part_index 0
foreach part [strip_buffers [pad_net $::env(SCAN_ENABLE_PAD) p2c] scan_enable] {
  build_buffer_tree $part scan_enable_$part_index $::env(TREE_FANOUT) \
    $::env(TREE_LEAF_CELL) $::env(TREE_TRUNK_CELL) $::env(TREE_ROOT_CELL)
  incr part_index
}
adopt_fenced_cells

set counts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend counts [llength $chain_order($chain)]
}
puts "chain lengths: $counts"
if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
  stage_error "chains are not balanced: $counts"
}

save_stage 6_scan 1
