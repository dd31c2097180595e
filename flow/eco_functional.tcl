# ==============================================================================
# eco_functional.tcl : functional patch of the released routed design
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

read_libraries
read_db $::env(ECO_BASE_DB)
read_constraints
set_dont_use [env_list DONT_USE_CELLS]
foreach mode $::loaded_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_capacity
set stage 13_functional

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The database escapes / [ ] in names; the patch and the reports write them
# plain
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Touched nets go by name, since repair may remove a net that was touched
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc touched_nets {} {
  set nets {}
  foreach name [dict keys $::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_error "[plain_name $inst] has no pin $pin"
    return
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  if {[$iterm isInputSignal]} {
    dict lappend ::new_loads [$net getName] [list [$inst getName] $pin]
  }
}

# ------------------------------------------------------------------------------
# Parasitics and timing as sign-off reads them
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

proc read_signoff_parasitics {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal [result_path ${::stage}_$tag.spef]
  write_spef $nominal
  foreach corner {slow fast} {
    set file [result_path ${::stage}_${tag}_$corner.spef]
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

# Hold slack at a pin, the worst at the fast corner of any mode
proc hold_slack_at {pin} {
  set worst {}
  foreach mode $::loaded_modes {
    if {[catch {find_timing_paths -to $pin -path_delay min -scenes ${mode}_fast} paths]} {
      continue
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc worst_hold {} {
  set worst {}
  foreach mode $::loaded_modes {
    foreach end [find_timing_paths -path_delay min -scenes ${mode}_fast -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc route_changes {tag} {
  route_detailed \
    -output_drc [result_path ${::stage}_${tag}_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -or_seed $::env(OR_SEED)
}

# ------------------------------------------------------------------------------
# Read data over the macros
# ------------------------------------------------------------------------------

# Read words: the nets of the macros' data outputs, named capture words and
# the outputs of repeaters on them
proc read_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set found [[$iterm getNet] getId] [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {[regexp {(^|/)(capture_word|g_far\.far_word)\[\d+\]$} [plain_name $net]]} {
      dict set found [$net getId] $net
    }
  }
  set queue [dict values $found]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [driver_pin_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL" && ![dict exists $found [[$output getNet] getId]]} {
        dict set found [[$output getNet] getId] [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return [dict values $found]
}

# Boxes of read-word wiring over a macro, more than 1 um inside its edge,
# grown by the keep-out margin, as {net layer x0 y0 x1 y1}
proc read_wires_over_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inset $dbu
  set margin [expr {round($::env(ECO_KEEPOUT_MARGIN) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                           [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  set boxes {}
  set shape [odb::dbShape]
  foreach net [read_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      set parts [dict create]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        set x0 [expr {max([$shape xMin], $mx0)}]
        set y0 [expr {max([$shape yMin], $my0)}]
        set x1 [expr {min([$shape xMax], $mx1)}]
        set y1 [expr {min([$shape yMax], $my1)}]
        if {$x0 < $x1 && $y0 < $y1} {
          dict lappend parts [[$shape getTechLayer] getName] [list $x0 $y0 $x1 $y1]
        }
      }
      dict for {layer list} $parts {
        set x0 [expr {max([tcl::mathfunc::min {*}[lmap part $list {lindex $part 0}]] - $margin, $mx0)}]
        set y0 [expr {max([tcl::mathfunc::min {*}[lmap part $list {lindex $part 1}]] - $margin, $my0)}]
        set x1 [expr {min([tcl::mathfunc::max {*}[lmap part $list {lindex $part 2}]] + $margin, $mx1)}]
        set y1 [expr {min([tcl::mathfunc::max {*}[lmap part $list {lindex $part 3}]] + $margin, $my1)}]
        lappend boxes [list $net $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $boxes
}

# Nets other than supplies with wiring on a layer inside a box
proc nets_in_box {layer_name x0 y0 x1 y1} {
  set found {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bbox [$wire getBBox]
    if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name
          && [$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# A read word that the router took over a macro is routed again with its
# layer closed there, and so are the other nets in that box; the boxes stay
# closed for every later route of the stage
proc keep_read_words_off_macros {tag} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set boxes [read_wires_over_macros]
    if {[llength $boxes] == 0} {
      return
    }
    global_route -start_incremental
    foreach box $boxes {
      lassign $box net layer x0 y0 x1 y1
      lappend ::keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
      foreach other [nets_in_box $layer $x0 $y0 $x1 $y1] {
        touch $other
        odb::dbWire_destroy [$other getWire]
      }
      puts "eco: [plain_name $net] over a macro on $layer, closed from ($x0, $y0) to ($x1, $y1)"
    }
    global_route -end_incremental
    route_changes ${tag}_keepout_$round
  }
  if {[llength [read_wires_over_macros]] > 0} {
    stage_error "read words still run over macros after $::env(ECO_ROUNDS) rounds"
  }
}

proc destroy_wires {} {
  set count 0
  foreach net [touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_map [dict create {*}$::env(SCAN_CELL_MAP)]
set scan_masters [dict values $scan_map]
set register_masters [concat [dict keys $scan_map] $scan_masters]
set tree_roots {}
foreach {tree pattern} [env_list SCAN_CLOCK_TREES] {
  lappend tree_roots $tree [unbrace $pattern]
}
set sync_patterns [lmap pattern [env_list SCAN_SYNC_FIRST] {unbrace $pattern}]

# The clock tree of a register, walked back from its clock pin through
# buffers, gates and dividers to one of the roots of the settings
proc clock_tree {net {depth 0}} {
  if {[info exists ::tree_of([$net getName])]} {
    return $::tree_of([$net getName])
  }
  set tree none
  set driver [driver_pin $net]
  if {$driver ne "" && $depth < 64} {
    set inst [$driver getInst]
    foreach {name pattern} $::tree_roots {
      if {[regexp $pattern [plain_name $inst]]} {
        set tree $name
      }
    }
    if {$tree eq "none"} {
      foreach pin {CLK A A0 GATE} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set tree [clock_tree [$input getNet] [expr {$depth + 1}]]
          break
        }
      }
    }
  }
  set ::tree_of([$net getName]) $tree
  return $tree
}

proc flop_tree {inst} {
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock eq "NULL" ? "none" : [clock_tree $clock]}]
}

proc is_sync_first {inst} {
  foreach pattern $::sync_patterns {
    if {[regexp $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# The scan input that a net feeds: a scan flop's, a lock-up latch's data or
# the chain's output mux, directly or through buffers and inverter pairs
proc scan_successor {net mux {parity 0} {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $parity} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SCD" && $master in $::scan_masters) || ($pin eq "D" && $master eq $::env(SCAN_LOCKUP_CELL))
        || ($pin eq "A1" && $inst eq $mux)} {
      lappend found $iterm
    }
  }
  if {[llength $found] == 0 && $depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [driver_pin_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_successor [$output getNet] $mux \
          [expr {$kind eq "inv" ? 1 - $parity : $parity}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc driver_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_out_mux {chain} {
  set pattern [format [unbrace $::env(SCAN_OUT_PATTERN)] $chain]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_error "chain $chain: [llength $found] instances match $pattern"
    return NULL
  }
  return [lindex $found 0]
}

# Each chain as a list of {instance input_pin}, from its scan-in pad to its
# output mux
proc trace_chains {} {
  set chains {}
  set pads [env_list SCAN_IN_PADS]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set pad [find_cell [lindex $pads $chain]]
    set mux [scan_out_mux $chain]
    set net [[$pad findITerm p2c] getNet]
    set order {}
    while {1} {
      set next [scan_successor $net $mux]
      if {[llength $next] != 1} {
        stage_error "chain $chain: [llength $next] scan inputs after [llength $order] elements on [plain_name $net]"
        break
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {$inst eq $mux} {
        break
      }
      lappend order [list $inst [[$iterm getMTerm] getName]]
      set net [[$inst findITerm Q] getNet]
      if {[llength $order] > 100000 || $net eq "NULL"} {
        stage_error "chain $chain does not reach its output mux"
        break
      }
    }
    lappend chains [list [lindex $pads $chain] $mux $order]
  }
  return $chains
}

proc write_chains {chains file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $file w]
  puts $report [format "%-6s %-18s %-42s %6s %8s %10s  %s" chain "scan in" "scan out" flops lockups "wire (um)" trees]
  set chain 0
  set lengths {}
  foreach entry $chains {
    lassign $entry pad mux order
    set flops 0
    set lockups 0
    set wire 0.0
    set trees {}
    set previous {}
    foreach element $order {
      set inst [lindex $element 0]
      if {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)} {
        incr lockups
        continue
      }
      incr flops
      set point [inst_point $inst]
      if {$previous ne ""} {
        set wire [expr {$wire + [distance $point $previous] / double($dbu)}]
      }
      set previous $point
      set tree [flop_tree $inst]
      if {$tree ni $trees} {
        lappend trees $tree
      }
    }
    puts $report [format "%-6d %-18s %-42s %6d %8d %10.0f  %s" $chain $pad [plain_name $mux] \
      $flops $lockups $wire [join $trees ,]]
    lappend lengths $flops
    incr chain
  }
  close $report
  return $lengths
}

# Flops of each chain, lock-up latches left out
proc chain_lengths {chains} {
  return [lmap entry $chains {
    llength [lmap element [lindex $entry 2] {
      expr {[[[lindex $element 0] getMaster] getName] eq $::env(SCAN_LOCKUP_CELL) ? [continue] : 1}}]
  }]
}

# Chain lengths of a stitching report, by chain
proc report_lengths {file} {
  set lengths {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {[llength $line] >= 4} {
      lappend lengths [lindex $line 3]
    }
  }
  close $stream
  return $lengths
}

# ------------------------------------------------------------------------------
# Buffer trees
# ------------------------------------------------------------------------------

# Nets of the buffer tree below a net with the inversions on their way, as
# {net parity}
proc tree_nets_below {net {parity 0} {depth 0}} {
  set found [list [list $net $parity]]
  if {$depth > 32} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_[0-9]+$} $name -> kind]} {
      set output [driver_pin_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets_below [$output getNet] \
          [expr {$kind eq "inv" ? 1 - $parity : $parity}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# The net of a buffer tree that carries the root's value nearest to a point
# and has room for one more load; the root itself when none has. A leaf
# takes only sinks (no buffers), holds at least the given number of them and
# has not yet taken a new one.
proc nearest_tap {root point limit {leaf_sinks 0} {boxes {}}} {
  set best $root
  set best_distance {}
  foreach entry [tree_nets_below $root] {
    lassign $entry net parity
    set loads [load_count $net]
    if {$parity || $loads >= $limit || ![drives_sink $net]} {
      continue
    }
    if {$leaf_sinks > 0 && ($loads < $leaf_sinks || ![drives_registers_only $net]
                            || ([dict exists $::tapped_leaves [$net getName]]
                                && [dict get $::tapped_leaves [$net getName]] >= $::env(ECO_LEAF_NEW_SINKS)))} {
      continue
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
      continue
    }
    # A leaf is as near as its nearest sink, inside the boxes where given,
    # other nets as their driver
    set far [distance [inst_point [$driver getInst]] $point]
    if {$leaf_sinks > 0} {
      set sink [nearest_sink $net $point $boxes]
      if {$sink eq ""} {
        continue
      }
      set far [distance [inst_point $sink] $point]
    }
    if {$best_distance eq "" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$leaf_sinks > 0 && $best ne $root} {
    dict incr ::tapped_leaves [$best getName]
  }
  return $best
}

# The sink of a net nearest to a point, inside the boxes where given
proc nearest_sink {net point {boxes {}}} {
  set best {}
  set best_distance {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ([llength $boxes] > 0 && ![inside [inst_point [$iterm getInst]] $boxes])} {
      continue
    }
    set far [distance [pin_point $iterm] $point]
    if {$best_distance eq "" || $far < $best_distance} {
      set best [$iterm getInst]
      set best_distance $far
    }
  }
  return $best
}

proc drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::register_masters} {
      return 0
    }
  }
  return 1
}

proc drives_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The net above a buffered tree that a net belongs to
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_pin $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      return $net
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {[regexp {_inv_[0-9]+$} [[$inst getMaster] getName]] || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# The region box of the settings whose member patterns name a cell, in
# database units; regions of pods, and cells of no region, give none. The
# routed database keeps no fences, so new registers are held to the region
# that the floorplan gave their neighbours.
proc member_boxes {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $::env(REGION_NAMES) {
    foreach pattern [env_list MEMBERS_$name] {
      if {![regexp [unbrace $pattern] [plain_name $inst]]} {
        continue
      }
      set spec $::env(REGION_$name)
      if {[lindex $spec 0] eq "pod"} {
        return {}
      }
      return [list [lmap value [core_to_die $spec] {expr {round($value * $dbu)}}]]
    }
  }
  return {}
}

proc inside {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The point of the boxes nearest to a point
proc into_boxes {point boxes} {
  lassign $point x y
  set best $point
  set best_distance {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set near [list [expr {min(max($x, $x0), $x1 - 1)}] [expr {min(max($y, $y0), $y1 - 1)}]]
    set far [distance $near $point]
    if {$best_distance eq "" || $far < $best_distance} {
      set best $near
      set best_distance $far
    }
  }
  return $best
}

# ==============================================================================
# Release cells
# ==============================================================================

set fill_before 0
foreach inst [$block getInsts] {
  if {[lsearch -exact [env_list FILL_CELLS] [[$inst getMaster] getName]] >= 0} {
    incr fill_before
  }
}
remove_fillers
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] \
    [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [dict size $release] cells of the release, all held in place"

set chains_before [trace_chains]
set traced [chain_lengths $chains_before]
set reported [report_lengths $::env(ECO_BASE_CHAINS)]
if {$traced ne $reported} {
  stage_error "chains traced in the release ($traced) differ from its stitching report ($reported)"
}
write_chains $chains_before [result_path scan_chains_release.rpt]
puts "eco: release chains traced, flops $traced"

global_route -start_incremental

# ==============================================================================
# Patch
# ==============================================================================

set ::touched [dict create]
set ::new_loads [dict create]
set ::keepouts {}
set new_nets [dict create]
set new_cells {}
set new_registers {}
set removed 0
set connected 0
set patch [open $::env(ECO_PATCH)]
set line_number 0
while {[gets $patch line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set words [lrange $line 0 end]
  switch -- [lindex $words 0] {
    remove {
      set inst [find_cell [lindex $words 1]]
      if {$inst eq "NULL"} {
        stage_error "patch line $line_number: no cell [lindex $words 1]"
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} {
          touch [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    net {
      if {[find_net [lindex $words 1]] ne "NULL"} {
        stage_error "patch line $line_number: net [lindex $words 1] exists"
        continue
      }
      set net [odb::dbNet_create $block [db_name [lindex $words 1]]]
      dict set new_nets [$net getName] 1
    }
    cell - register {
      lassign $words kind name master pins clock_pin siblings
      if {$kind eq "register"} {
        if {![dict exists $scan_map $master]} {
          stage_error "patch line $line_number: $master has no scan twin"
          continue
        }
        set master [dict get $scan_map $master]
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
      if {$inst eq "NULL"} {
        stage_error "patch line $line_number: cell $name ($master) not made"
        continue
      }
      foreach {pin net_name} $pins {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
          stage_error "patch line $line_number: no net $net_name"
          continue
        }
        connect_pin $inst $pin $net
      }
      lappend new_cells $inst
      if {$kind eq "register"} {
        lappend new_registers [list $inst $clock_pin $siblings]
      }
    }
    connect {
      lassign $words kind name pin net_name
      set inst [find_cell $name]
      set net [find_net $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        stage_error "patch line $line_number: no cell $name or no net $net_name"
        continue
      }
      connect_pin $inst $pin $net
      incr connected
    }
    default {
      stage_error "patch line $line_number not understood: $line"
    }
  }
}
close $patch
puts "eco: $removed cells removed, [llength $new_cells] added ([llength $new_registers] registers), $connected pins connected"

# Nets left without pins go
set emptied 0
foreach net [touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets left without pins removed"

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# Each net of a new cell pulls it towards the mean of its other pins, those
# of the release where they lie and those of new cells where they were put
# last; the cell goes to the mean of its nets' pulls. Rounds carry positions
# along chains of new cells. Nets of the release with more pins than
# REGION_GROWTH_PINS (resets, enables) do not pull.
proc place_new_cells {cells new_nets} {
  set is_new [dict create]
  foreach inst $cells {
    dict set is_new [$inst getName] 1
  }
  set pulls [dict create]
  foreach inst $cells {
    set inst_pulls {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {![dict exists $new_nets [$net getName]] && [llength [$net getITerms]] > $::env(REGION_GROWTH_PINS)} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      set others {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $is_new [$other_inst getName]]} {
          lappend others [$other_inst getName]
        } elseif {[$other_inst isPlaced]} {
          lassign [pin_point $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      lappend inst_pulls [list $sum_x $sum_y $count $others]
    }
    dict set pulls [$inst getName] $inst_pulls
  }

  set position [dict create]
  foreach inst $cells {
    if {[$inst isPlaced]} {
      dict set position [$inst getName] [$inst getLocation]
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set votes 0
      foreach pull [dict get $pulls [$inst getName]] {
        lassign $pull x y count others
        foreach other $others {
          if {[dict exists $position $other]} {
            lassign [dict get $position $other] ox oy
            set x [expr {$x + $ox}]
            set y [expr {$y + $oy}]
            incr count
          }
        }
        if {$count > 0} {
          set sum_x [expr {$sum_x + double($x) / $count}]
          set sum_y [expr {$sum_y + double($y) / $count}]
          incr votes
        }
      }
      if {$votes > 0} {
        dict set position [$inst getName] [list [expr {round($sum_x / $votes)}] [expr {round($sum_y / $votes)}]]
      }
    }
  }

  set core [[ord::get_db_block] getCoreArea]
  set unplaced 0
  foreach inst $cells {
    if {![dict exists $position [$inst getName]]} {
      dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] \
                                              [expr {([$core yMin] + [$core yMax]) / 2}]]
      incr unplaced
    }
    set point [dict get $position [$inst getName]]
    set boxes [member_boxes $inst]
    if {[llength $boxes] > 0} {
      set point [into_boxes $point $boxes]
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  if {$unplaced > 0} {
    puts "eco: $unplaced new cells with no placed neighbour start at the core centre"
  }
}

set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
place_new_cells $new_cells $new_nets
set new_registers_only [lmap entry $new_registers {lindex $entry 0}]

# ==============================================================================
# Clocks, resets and scan enable of the new registers
# ==============================================================================

# A new register takes the leaf of its clock tree nearest to it that has
# room, in its region where it has one, found from the registers of the
# release on the same clock. Each leaf takes ECO_LEAF_NEW_SINKS new registers
# at most, and only a leaf that drives three registers or more and nothing
# else: five new loads on a leaf of one sink moved that sink's clock 0.28 ns
# later, which took 0.33 ns off the output setup of obs[1] at sign-off.
set leaf_limit $::env(CTS_CLUSTER_SIZE)
set ::tapped_leaves [dict create]
set scan_enable_root [[[find_cell $::env(SCAN_ENABLE_PAD)] findITerm p2c] getNet]
foreach entry $new_registers {
  lassign $entry inst clock_pin siblings
  set point [inst_point $inst]
  set roots {}
  foreach sibling $siblings {
    set other [find_cell $sibling]
    if {$other eq "NULL"} {
      stage_error "clock sibling $sibling of [plain_name $inst] not found"
      continue
    }
    set clock [[$other findITerm $clock_pin] getNet]
    if {$clock ne "NULL"} {
      set root [tree_root $clock]
      dict set roots [$root getId] $root
    }
  }
  if {[dict size $roots] != 1} {
    stage_error "[plain_name $inst]: its clock siblings lie on [dict size $roots] clock trees"
    continue
  }
  set root [lindex [dict values $roots] 0]
  set boxes [member_boxes $inst]
  set leaf [nearest_tap $root $point $leaf_limit 3 $boxes]
  if {$leaf eq $root} {
    set boxes {}
    set leaf [nearest_tap $root $point $leaf_limit 3]
  }
  if {$leaf eq $root} {
    stage_error "[plain_name $inst]: no leaf of [plain_name $root] has room for its clock"
    continue
  }
  # The register moves beside the leaf's nearest sink in its region: a long
  # wire from a leaf to a new register read 0.26 ns at sign-off's fast
  # corner and broke hold on its scan input
  set sink [nearest_sink $leaf $point $boxes]
  connect_pin $inst $clock_pin $leaf
  $inst setLocation {*}[$sink getLocation]
  set point [inst_point $inst]
  connect_pin $inst SCE [nearest_tap $scan_enable_root $point $::env(TREE_FANOUT) 3]
  puts "eco: [plain_name $inst] clocked from [plain_name $leaf] ([load_count $leaf] sinks)"
}

# Other inputs of new cells on a net of the release with a buffer tree below
# it take the nearest leaf of that tree with room, by the clock's rule
set tapped 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch {CLK SCE SCD} [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    set driver [driver_pin $net]
    if {$driver eq "" || [dict exists $is_new [[$driver getInst] getName]] || [llength [tree_nets_below $net]] == 1} {
      continue
    }
    set tap [nearest_tap $net [inst_point $inst] $::env(TREE_FANOUT) 3]
    if {$tap ne $net} {
      connect_pin $inst [[$iterm getMTerm] getName] $tap
      incr tapped
    }
  }
}
puts "eco: $tapped inputs of new cells moved onto a buffer tree's nearest net"

# ==============================================================================
# Scan chains
# ==============================================================================

# The chains keep lengths within one of each other, as stitching left them.
# Pairs of a new register and a chain go by distance to the chain's nearest
# register on the new one's clock tree that is no synchronizer's first stage
# (which may feed only its second stage), and each chain takes new registers
# while it is below its share.
set chains [trace_chains]
set lengths [chain_lengths $chains]
set total [expr {[::tcl::mathop::+ {*}$lengths] + [llength $new_registers]}]
set share [expr {$total / [llength $chains]}]
set longer [expr {$total % [llength $chains]}]
set pairs {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  if {[is_sync_first $inst]} {
    stage_error "new register [plain_name $inst] is a synchronizer's first stage"
    continue
  }
  set tree [flop_tree $inst]
  set point [inst_point $inst]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set best {}
    foreach element [lindex $chains $chain 2] {
      set other [lindex $element 0]
      if {[[$other getMaster] getName] eq $::env(SCAN_LOCKUP_CELL) || [is_sync_first $other]
          || [flop_tree $other] ne $tree} {
        continue
      }
      set far [distance [inst_point $other] $point]
      if {$best eq "" || $far < $best} {
        set best $far
      }
    }
    if {$best ne ""} {
      lappend pairs [list $best [$inst getId] $chain $inst]
    }
  }
}
set chain_of [dict create]
set scan_links {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair far id chain inst
  if {[dict exists $chain_of $id]} {
    continue
  }
  set length [lindex $lengths $chain]
  if {$length < $share || ($length == $share && $longer > 0)} {
    if {$length == $share} {
      incr longer -1
    }
    lset lengths $chain [expr {$length + 1}]
    dict set chain_of $id $chain
  }
}

# Each new register then follows the nearest such register of its chain
foreach entry $new_registers {
  set inst [lindex $entry 0]
  if {![dict exists $chain_of [$inst getId]]} {
    stage_error "no chain takes [plain_name $inst]"
    continue
  }
  set chain [dict get $chain_of [$inst getId]]
  set tree [flop_tree $inst]
  set point [inst_point $inst]
  set order [lindex $chains $chain 2]
  set best {}
  set best_distance {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set other [lindex $order $index 0]
    if {[[$other getMaster] getName] eq $::env(SCAN_LOCKUP_CELL) || [is_sync_first $other]
        || [flop_tree $other] ne $tree} {
      continue
    }
    set far [distance [inst_point $other] $point]
    if {$best_distance eq "" || $far < $best_distance} {
      set best $index
      set best_distance $far
    }
  }
  set index $best
  set previous [lindex $order $index 0]
  # The successor's scan input moves onto the new register's output
  if {$index + 1 < [llength $order]} {
    lassign [lindex $order [expr {$index + 1}]] next next_pin
  } else {
    set next [lindex $chains $chain 1]
    set next_pin A1
  }
  set next_iterm [$next findITerm $next_pin]
  set scan_net [$next_iterm getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_scan_q_[$inst getId]"]
    [$inst findITerm Q] connect $output
  }
  connect_pin $inst SCD $scan_net
  connect_pin $next [[$next_iterm getMTerm] getName] $output
  lappend scan_links [list [$inst getName] SCD] [list [$next getName] [[$next_iterm getMTerm] getName]]
  lset chains $chain 2 [linsert $order [expr {$index + 1}] [list $inst SCD]]
  puts [format "eco: %s joins chain %d after %s, %.0f um away" [plain_name $inst] $chain \
    [plain_name $previous] [expr {$best_distance / double($dbu)}]]
}

# The new logic settles again round the registers where their clocks put
# them
place_new_cells [lmap inst $new_cells {expr {[lsearch -exact $new_registers_only $inst] >= 0 ? [continue] : $inst}}] $new_nets

# ==============================================================================
# Buffer trees of the new and grown nets
# ==============================================================================

# A new net gets a tree over all its loads. A net of the release keeps its
# own loads and buffering; the loads that the patch gave it move behind a
# buffer of their own among them, which gets a tree where they are many.
set trees_made 0
set tree_index 0
foreach net [touched_nets] {
  if {[load_count $net] <= $::env(TREE_FANOUT)} {
    continue
  }
  set driver [driver_pin $net]
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set made {}
  if {![dict exists $new_nets [$net getName]] && [dict exists $::new_loads [$net getName]]} {
    set moved {}
    foreach entry [lsort -unique [dict get $::new_loads [$net getName]]] {
      lassign $entry name pin
      set iterm [[$block findInst $name] findITerm $pin]
      if {[$iterm getNet] eq $net} {
        lappend moved $iterm
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TREE_LEAF_CELL)] eco_split_$tree_index]
    set below [odb::dbNet_create $block eco_split_${tree_index}_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [pin_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    $buffer setLocation [expr {$sum_x / max(1, [llength $moved])}] [expr {$sum_y / max(1, [llength $moved])}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer
    touch $below
    set net $below
  }
  if {[load_count $net] > $::env(TREE_FANOUT)} {
    lappend made {*}[build_buffer_tree $net eco_tree_$tree_index $::env(TREE_FANOUT) \
      $::env(TREE_LEAF_CELL) $::env(TREE_TRUNK_CELL) $::env(TREE_ROOT_CELL)]
  }
  foreach buffer $made {
    lappend new_cells $buffer
    foreach iterm [$buffer getITerms] {
      touch [$iterm getNet]
    }
  }
  incr trees_made [llength $made]
  incr tree_index
}
puts "eco: $trees_made buffers in $tree_index trees for the new and grown nets"

# ==============================================================================
# Legalization
# ==============================================================================

adopt_fenced_cells
connect_supplies
detailed_placement
if {[catch {check_placement -verbose -report_file_name [result_path ${stage}_check.rpt]} message]} {
  stage_error "placement is not legal: $message"
}

# Every net on a pin of a new cell is routed again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} {
      touch [$iterm getNet]
    }
  }
}
set destroyed [destroy_wires]
puts "eco: wires of $destroyed of [llength [touched_nets]] touched nets taken out"
global_route -end_incremental
route_changes patch
keep_read_words_off_macros patch

# ==============================================================================
# Design rules and hold on sign-off's reading of the extraction
# ==============================================================================

# The board-side nets of the pads and the forwarded data stay as they are
set held [forwarded_data_nets]
foreach port [$block getBTerms] {
  lappend held [$port getNet]
}
foreach net $held {
  $net setDoNotTouch 1
}

# Release cells keep their size; new buffers and sizes go on new logic. A
# round repairs on the parasitics of the last route and routes its changes,
# until hold holds its margin at the fast corner of every mode.
dict for {name entry} $release {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
read_signoff_parasitics patched
set patched [timing_table patched]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {$round > 1} {
    read_signoff_parasitics round_$round
    if {[worst_hold] >= $::env(ECO_SIGNOFF_HOLD_MARGIN)} {
      break
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -cap_margin $::env(REPAIR_CAP_MARGIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)
  repair_timing -setup -setup_margin 0
  source $::env(ECO_HOLD_HOOK)

  # A new scan link joins registers of different clock branches, and on
  # such a link sign-off read hold 60 ps below this stage (-2 ps against
  # +57 ps). Each link below the larger margin of the final stage gets a
  # delay cell in front of its scan input; shift setup has 16 ns to spare.
  set delayed 0
  foreach link $scan_links {
    lassign $link name pin_name
    set pin [get_pins -quiet $name/$pin_name]
    if {[llength $pin] != 1} {
      stage_error "scan link pin $name/$pin_name not found"
      continue
    }
    set slack [hold_slack_at $pin]
    if {$slack ne "" && $slack < $::env(ECO_HOLD_MARGIN)} {
      set iterm [[$block findInst $name] findITerm $pin_name]
      insert_buffer -buffer_cell $::env(ECO_SCAN_DELAY_CELL) -load_pins $pin \
        -location [pin_point_microns $iterm] -buffer_name eco_scan_hold -net_name eco_scan_hold
      incr delayed
    }
  }
  puts "eco: $delayed new scan links delayed for hold"
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} {
          touch [$iterm getNet]
        }
      }
    }
  }
  adopt_fenced_cells
  connect_supplies
  detailed_placement
  if {[catch {check_placement -verbose -report_file_name [result_path ${stage}_repair_check.rpt]} message]} {
    stage_error "placement after repair is not legal: $message"
  }
  destroy_wires
  global_route -end_incremental
  route_changes repair_$round
  keep_read_words_off_macros repair_$round
  puts "eco: repair round $round routed"
}
dict for {name entry} $release {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

# ==============================================================================
# Antennas
# ==============================================================================

set antennas [check_antennas -report_file [result_path ${stage}_antenna.rpt]]
for {set call 1} {$call <= $::env(DROUTE_EXTRA_CALLS) && $antennas > 0} {incr call} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  connect_supplies
  route_changes antenna_$call
  keep_read_words_off_macros antenna_$call
  set antennas [check_antennas -report_file [result_path ${stage}_antenna.rpt]]
  puts "eco: antenna call $call, $antennas antenna violations"
}
foreach net $held {
  $net setDoNotTouch 0
}
foreach obstruction $::keepouts {
  odb::dbObstruction_destroy $obstruction
}

# ==============================================================================
# Fill, cells held and checks
# ==============================================================================

filler_placement -prefix FILL_ $::env(FILL_CELLS)
if {[catch {check_placement -verbose -report_file_name [result_path ${stage}_fill_check.rpt]} message]} {
  stage_error "placement with fill is not legal: $message"
}
connect_supplies

# Release cells: status back, none moved
set moved 0
set resized 0
set gone 0
dict for {name entry} $release {
  lassign $entry master location orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    if {$moved < 20} {
      puts "eco: release cell [plain_name $inst] moved from $location to [$inst getLocation]"
    }
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  $inst setPlacementStatus $status
}
if {$moved > 0} {
  stage_error "$moved release cells moved"
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]] && ![string match FILL_* [$inst getName]]} {
    incr added
  }
}

set chains [trace_chains]
set lengths [write_chains $chains [result_path scan_chains.rpt]]
puts "eco: chain lengths $lengths (release $traced)"

set violations [router_violations [result_path ${stage}_drc.rpt]]
set antennas [check_antennas -report_file [result_path ${stage}_antenna.rpt]]
puts "eco: $violations router violations, $antennas antenna violations"

set nominal [read_signoff_parasitics after]
set after [timing_table after]
set limits [limit_violations [result_path ${stage}_limits.rpt]]

set report [open [result_path ${stage}_timing.rpt] w]
puts $report "Timing on sign-off's reading of the extraction, after the patch is routed"
puts $report [join $patched \n]
puts $report ""
puts $report "and after design, setup and hold repair"
puts $report [join $after \n]
puts $report ""
puts $report "release cells removed     $gone (and $fill_before fill cells, placed anew)"
puts $report "release cells moved       $moved"
puts $report "release cells resized     $resized"
puts $report "cells added               $added (patch [llength $new_cells] with buffer trees, repair and diodes the rest)"
puts $report "nets routed again or new  [llength [touched_nets]]"
puts $report "chain lengths             $lengths (release $traced)"
puts $report "router violations         $violations"
puts $report "antenna violations        $antennas (the flow's own check)"
puts $report "slew, capacitance and fanout violations $limits"
close $report
foreach mode $::loaded_modes {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path ${stage}_paths_$mode.rpt]
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -fields {slew capacitance fanout} > [result_path ${stage}_hold_$mode.rpt]
}

# ==============================================================================
# Hand-off files
# ==============================================================================

file copy -force $nominal [result_path final.spef]
foreach corner {slow fast} {
  file copy -force [result_path ${stage}_after_$corner.spef] [result_path final_$corner.spef]
}
write_verilog -remove_cells [env_list FILL_CELLS] [result_path final.v]
write_def [result_path final.def]

save_stage $stage 1
