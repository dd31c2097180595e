# ==============================================================================
# spares.tcl : spare-cell groups in fill space of the routed release
# ==============================================================================

read_db $::env(SPARES_BASE_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fill_cells $::env(FILL_CELLS)
set group_cells $::env(SPARE_GROUP)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set out_dir $::env(SPARES_OUT)

# ------------------------------------------------------------------------------
# Free space: runs of abutting fill cells in each row
# ------------------------------------------------------------------------------

set fills_by_row [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] < 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]

# Routed wiring may run over fill. A cell must keep SPARE_WIRE_MARGIN from
# wiring on Metal1 and from the vias on it, or it would short to them, and
# each of its pins needs a gap of SPARE_PIN_ACCESS in the wiring on Metal2
# above it, where the router can drop a via.
set margin [expr {round($::env(SPARE_WIRE_MARGIN) * $dbu)}]
set access [expr {round($::env(SPARE_PIN_ACCESS) * $dbu)}]
set tech [$block getTech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]

proc add_span {name y x0 x1} {
  upvar $name spans
  dict lappend spans $y [list $x0 $x1]
}

set blocked [dict create]
set crowded [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set on_metal1 0
    set on_metal2 0
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set on_metal1 [expr {[$via getBottomLayer] eq $metal1}]
      set on_metal2 [expr {$on_metal1 || [$via getBottomLayer] eq $metal2}]
    } else {
      set on_metal1 [expr {[$shape getTechLayer] eq $metal1}]
      set on_metal2 [expr {[$shape getTechLayer] eq $metal2}]
    }
    if {!$on_metal1 && !$on_metal2} {
      continue
    }
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    set first [expr {(($y0 - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    for {set y $first} {$y < $y1} {incr y $row_height} {
      if {$y + $row_height <= $y0} {
        continue
      }
      if {$on_metal1} {
        add_span blocked $y [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]
      }
      if {$on_metal2} {
        add_span crowded $y [$shape xMin] [$shape xMax]
      }
    }
  }
}

# Metal2 wiring of each row as sorted spans that do not overlap
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}
dict for {y spans} $crowded {
  dict set crowded $y [merge_spans $spans]
}

# Pins of each master as x ranges on Metal1, from the cell's left edge
set pin_ranges [dict create]
foreach cell [lsort -unique $group_cells] {
  set ranges {}
  foreach mterm [[$db findMaster $cell] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set low -1
    set high -1
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $metal1} {
          if {$low < 0 || [$box xMin] < $low} { set low [$box xMin] }
          if {[$box xMax] > $high} { set high [$box xMax] }
        }
      }
    }
    lappend ranges [list $low $high]
  }
  dict set pin_ranges $cell $ranges
}

# True when every pin of the cell at x in row y can take a via: some point
# of the pin lies at least half the access gap from the Metal2 wiring
proc pins_reachable {cell x y} {
  upvar #0 pin_ranges pin_ranges crowded crowded access access
  if {![dict exists $crowded $y]} {
    return 1
  }
  set spans [dict get $crowded $y]
  set half [expr {$access / 2}]
  foreach range [dict get $pin_ranges $cell] {
    lassign $range low high
    set low [expr {$x + $low}]
    set high [expr {$x + $high}]
    set index [lsearch -bisect -integer -index 0 $spans [expr {$low - $access}]]
    if {$index < 0} { set index 0 }
    set cursor [expr {$low - $access}]
    set reachable 0
    foreach span [concat [lrange $spans $index end] [list [list [expr {$high + $access}] 0]]] {
      lassign $span s0 s1
      if {min($s0, $high + $access) - $half >= max($cursor + $half, $low)
          && max($cursor + $half, $low) <= $high} {
        set reachable 1
        break
      }
      if {$s0 >= $high + $access} {
        break
      }
      set cursor [expr {max($cursor, $s1)}]
    }
    if {!$reachable} {
      return 0
    }
  }
  return 1
}

# free($y) holds {x0 x1 orient} intervals, sorted by x
set free [dict create]
set fill_count 0
dict for {y fills} $fills_by_row {
  set runs {}
  set start -1
  set end -1
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 name orient
    incr fill_count
    if {$x0 == $end} {
      set end $x1
    } else {
      if {$start >= 0} {
        lappend runs [list $start $end $orient]
      }
      set start $x0
      set end $x1
    }
  }
  lappend runs [list $start $end $orient]
  if {[dict exists $blocked $y]} {
    foreach span [dict get $blocked $y] {
      lassign $span b0 b1
      set next {}
      foreach run $runs {
        lassign $run r0 r1 orient
        if {$b1 <= $r0 || $b0 >= $r1} {
          lappend next $run
          continue
        }
        if {$b0 > $r0} { lappend next [list $r0 $b0 $orient] }
        if {$b1 < $r1} { lappend next [list $b1 $r1 $orient] }
      }
      set runs $next
    }
  }
  dict set free $y $runs
}
puts "free space: $fill_count fill cells in [dict size $free] rows, [dict size $blocked] rows with wiring on Metal1"

# ------------------------------------------------------------------------------
# Grid of group sites over the core
# ------------------------------------------------------------------------------

# The core is cut into squares of about SPARE_PITCH, and each square's
# centre takes the free space nearest to it inside the square, so a centre
# over a macro moves to the macro's edge or, with no rows in its square,
# is left empty
proc grid_points {low high pitch} {
  set count [expr {max(1, round(double($high - $low) / $pitch))}]
  set step [expr {double($high - $low) / $count}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {round($low + $step * ($i + 0.5))}]
  }
  return [list $points [expr {round($step)}]]
}
lassign [grid_points [$core xMin] [$core xMax] $pitch] x_points x_step
lassign [grid_points [$core yMin] [$core yMax] $pitch] y_points y_step
set pitch [expr {max($x_step, $y_step)}]
puts [format "grid: %d x %d squares of %.1f x %.1f um" [llength $x_points] [llength $y_points] \
  [expr {$x_step / double($dbu)}] [expr {$y_step / double($dbu)}]]

set widths [dict create]
foreach cell $group_cells {
  dict set widths $cell [[$db findMaster $cell] getWidth]
}

# Largest cells first, so the flops find room nearest the point
set placing_order [lsort -command {apply {{a b} {
  upvar widths widths
  expr {[dict get $widths $b] - [dict get $widths $a]}
}}} $group_cells]

# Best x for a cell of width w inside run {x0 x1} near px, on the site grid
proc fit_in_run {x0 x1 w px site origin} {
  set x0 [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
  if {$x1 - $x0 < $w} {
    return -1
  }
  set x [expr {$px - $w / 2}]
  if {$x < $x0} { set x $x0 }
  if {$x + $w > $x1} { set x [expr {$x1 - $w}] }
  return [expr {$x0 + (($x - $x0) / $site) * $site}]
}

# Nearest place for a cell to (tx, ty) within a window of half-size half
# around (wx, wy), with its pins reachable; returns {y index x orient} or {}
proc nearest_place {runs_by_row cell w tx ty wx wy half row_height site} {
  set best {}
  set best_cost -1
  dict for {y runs} $runs_by_row {
    set yc [expr {$y + $row_height / 2}]
    if {abs($yc - $wy) > $half} {
      continue
    }
    set index 0
    foreach run $runs {
      lassign $run x0 x1 orient
      set low [expr {max($x0, $wx - $half)}]
      set high [expr {min($x1, $wx + $half)}]
      set x [fit_in_run $low $high $w $tx $site $::site_origin]
      if {$x >= 0} {
        set trials [list $x]
        for {set step $site} {$step <= $high - $low} {incr step $site} {
          lappend trials [expr {$x - $step}] [expr {$x + $step}]
        }
        foreach trial $trials {
          if {$trial < $low || $trial + $w > $high} {
            continue
          }
          set cost [expr {abs($trial + $w / 2 - $tx) + abs($yc - $ty)}]
          if {$best_cost >= 0 && $cost >= $best_cost} {
            continue
          }
          if {[pins_reachable $cell $trial $y]} {
            set best_cost $cost
            set best [list $y $index $trial $orient]
            break
          }
        }
      }
      incr index
    }
  }
  return $best
}

# The largest cell goes nearest the square's centre, within reach of it,
# and the rest nearest to that cell, within span of it. Returns the cells'
# places and the free space left, or {} when the group does not fit.
proc place_group {free px py reach span} {
  upvar #0 placing_order placing_order widths widths row_height row_height site_width site_width
  set taken {}
  set anchor {}
  foreach cell $placing_order {
    set w [dict get $widths $cell]
    if {$anchor eq ""} {
      set best [nearest_place $free $cell $w $px $py $px $py $reach $row_height $site_width]
    } else {
      lassign $anchor ax ay
      set best [nearest_place $free $cell $w $ax $ay $ax $ay $span $row_height $site_width]
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best y index x orient
    if {$anchor eq ""} {
      set anchor [list [expr {$x + $w / 2}] [expr {$y + $row_height / 2}]]
    }
    set runs [dict get $free $y]
    lassign [lindex $runs $index] x0 x1 orient
    set pieces {}
    if {$x > $x0} { lappend pieces [list $x0 $x $orient] }
    if {$x + $w < $x1} { lappend pieces [list [expr {$x + $w}] $x1 $orient] }
    dict set free $y [lreplace $runs $index $index {*}$pieces]
    lappend taken [list $cell $x $y $orient]
  }
  return [list $taken $free]
}

# A square with no fill in it (over a macro) takes no group. Where a square
# is too crowded for a group of SPARE_GROUP_SPAN, the group may spread to
# twice that, then reach into the squares around, and last spread to four
# times SPARE_GROUP_SPAN.
proc has_fill {px py half} {
  upvar #0 fills_by_row fills_by_row row_height row_height
  dict for {y fills} $fills_by_row {
    if {abs($y + $row_height / 2 - $py) > $half} {
      continue
    }
    foreach fill $fills {
      if {[lindex $fill 1] > $px - $half && [lindex $fill 0] < $px + $half} {
        return 1
      }
    }
  }
  return 0
}

set span [expr {round($::env(SPARE_GROUP_SPAN) * $dbu)}]
set tries [list [list [expr {$pitch / 2}] $span] [list [expr {$pitch / 2}] [expr {2 * $span}]] \
            [list $pitch [expr {2 * $span}]] [list $pitch [expr {4 * $span}]]]
set placements {}
set group_count 0
set column 0
foreach px $x_points {
  set row_index 0
  foreach py $y_points {
    set name [format "spare_%02d_%02d" $column $row_index]
    if {![has_fill $px $py [expr {$pitch / 2}]]} {
      puts "grid: square $name at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) lies over a macro"
      incr row_index
      continue
    }
    set placed 0
    foreach try $tries {
      lassign $try reach spread
      set result [place_group $free $px $py $reach $spread]
      if {$result ne ""} {
        lassign $result taken free
        lappend placements [list $name $px $py $taken]
        incr group_count
        set placed 1
        if {$try ne [lindex $tries 0]} {
          puts [format "grid: square %s placed within %.0f um of its centre and %.0f um of its flop" \
            $name [expr {$reach / double($dbu)}] [expr {$spread / double($dbu)}]]
        }
        break
      }
    }
    if {!$placed} {
      puts "grid: square $name at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) has no room"
    }
    incr row_index
  }
  incr column
}
if {$group_count == 0} {
  puts "FLOW-ERROR no square has room for a group"
  exit 1
}
puts "grid: $group_count groups in [expr {[llength $x_points] * [llength $y_points]}] squares"

# ------------------------------------------------------------------------------
# Reach: each register's distance to the nearest group
# ------------------------------------------------------------------------------

set centres {}
set spread 0
set moved 0
foreach placement $placements {
  lassign $placement name px py taken
  set sx 0
  set sy 0
  foreach item $taken {
    lassign $item cell x y orient
    set sx [expr {$sx + $x + [dict get $widths $cell] / 2}]
    set sy [expr {$sy + $y + $row_height / 2}]
  }
  set cx [expr {$sx / [llength $taken]}]
  set cy [expr {$sy / [llength $taken]}]
  lappend centres [list $name $cx $cy]
  foreach item $taken {
    lassign $item cell x y orient
    set spread [expr {max($spread, abs($x + [dict get $widths $cell] / 2 - $cx) + abs($y + $row_height / 2 - $cy))}]
  }
  set moved [expr {max($moved, hypot($cx - $px, $cy - $py))}]
}
set reach [list [format "reach: groups span %.1f um at most (cell to centre, Manhattan); a centre lies %.1f um at most from its square's centre" \
  [expr {$spread / double($dbu)}] [expr {$moved / double($dbu)}]]]
puts [lindex $reach 0]

set registers 0
set worst 0
set worst_name ""
set over 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set rx [expr {([$box xMin] + [$box xMax]) / 2}]
  set ry [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  foreach centre $centres {
    lassign $centre name cx cy
    set d [expr {hypot($cx - $rx, $cy - $ry)}]
    if {$nearest < 0 || $d < $nearest} { set nearest $d }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
  if {$nearest > 150 * $dbu} { incr over }
}
lappend reach [format "reach: %d registers, farthest %.1f um from a group's centre (%s), %d beyond 150 um" \
  $registers [expr {$worst / double($dbu)}] [string map {\\ {}} $worst_name] $over]
puts [lindex $reach end]

# ------------------------------------------------------------------------------
# Groups: cells, fill and ties
# ------------------------------------------------------------------------------

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set core_y [$core yMin]

proc short_name {master} {
  regsub {^sg13g2_} $master {} short
  regsub {_1$} $short {} short
  return $short
}

proc connect_supply {inst vdd vss} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect $vdd; $iterm setSpecial }
      GROUND { $iterm connect $vss; $iterm setSpecial }
    }
  }
}

# Fill cells under each new cell, by row
set removed [dict create]
set covered [dict create]
set route_nets {}
set spare_insts {}
set spare_cells 0
set spare_area 0
set report [open $out_dir/spares.rpt w]
puts $report [join $reach \n]
puts $report [format "%-12s %9s %9s %9s %9s %6s" group grid_x grid_y centre_x centre_y cells]

foreach placement $placements centre $centres {
  lassign $placement name px py taken
  lassign $centre - cx cy
  set counts [dict create]
  set inputs {}
  set lows {}
  set high ""
  set high_inputs {}
  foreach item [lsort -integer -index 1 $taken] {
    lassign $item cell x y orient
    set short [short_name $cell]
    dict incr counts $short
    set inst_name "${name}_${short}_[expr {[dict get $counts $short] - 1}]"
    set inst [odb::dbInst_create $block [$db findMaster $cell] $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_supply $inst $vdd $vss
    lappend spare_insts $inst
    incr spare_cells
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double($row_height)}]
    dict lappend covered $y [list $x [expr {$x + [dict get $widths $cell]}]]
    if {$cell eq "sg13g2_tielo"} {
      lappend lows $inst
    } elseif {$cell eq "sg13g2_tiehi"} {
      set high $inst
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          if {$cell eq $::env(SPARE_HIGH_LOAD)} {
            lappend high_inputs $iterm
          } else {
            lappend inputs $iterm
          }
        }
      }
    }
  }

  # The tie-high cell drives the buffer's input, so that it is never a cell
  # without connections, which netlist tools may drop or count as absent
  set net [odb::dbNet_create $block "${name}_high"]
  foreach iterm [concat [$high getITerms] $high_inputs] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
  }
  lappend route_nets [$net getName]

  # Inputs in order of place, shared out over the tie-low cells
  set per_tie [expr {int(ceil([llength $inputs] / double([llength $lows])))}]
  if {$per_tie > $tie_fanout} {
    puts "FLOW-ERROR group $name: [llength $inputs] inputs on [llength $lows] tie cells"
    exit 1
  }
  set index 0
  foreach low $lows {
    set net [odb::dbNet_create $block "${name}_low_$index"]
    foreach iterm [$low getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
    }
    foreach iterm [lrange $inputs [expr {$index * $per_tie}] [expr {($index + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
    lappend route_nets [$net getName]
    incr index
  }
  puts $report [format "%-12s %9.2f %9.2f %9.2f %9.2f %6d" $name [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $taken]]
}

# Each fill cell under a new cell goes, and the rest of its span is filled again
set fill_masters {}
foreach cell $fill_cells {
  lappend fill_masters [list [[$db findMaster $cell] getWidth] $cell]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set removed_names {}
set new_fill 0
dict for {y spans} $covered {
  set gaps {}
  foreach fill [dict get $fills_by_row $y] {
    lassign $fill x0 x1 fill_name orient
    set hit 0
    foreach span $spans {
      lassign $span s0 s1
      if {$s0 < $x1 && $s1 > $x0} { set hit 1 }
    }
    if {!$hit} {
      continue
    }
    lappend removed_names $fill_name
    odb::dbInst_destroy [$block findInst $fill_name]
    set pieces [list [list $x0 $x1]]
    foreach span $spans {
      lassign $span s0 s1
      set next {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$s1 <= $p0 || $s0 >= $p1} {
          lappend next $piece
          continue
        }
        if {$s0 > $p0} { lappend next [list $p0 $s0] }
        if {$s1 < $p1} { lappend next [list $s1 $p1] }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      set x $p0
      while {$x < $p1} {
        foreach fill_master $fill_masters {
          lassign $fill_master w cell
          if {$x + $w <= $p1} { break }
        }
        set row [expr {($y - $core_y) / $row_height}]
        set site [expr {($x - [$core xMin]) / $site_width}]
        set inst [odb::dbInst_create $block [$db findMaster $cell] "FILL_SPARE_${row}_${site}"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        connect_supply $inst $vdd $vss
        incr new_fill
        set x [expr {$x + $w}]
      }
    }
  }
}
close $report

# Repair and removal leave the spares and their ties alone
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach name $route_nets {
  [$block findNet $name] setDoNotTouch 1
}

set out [open $out_dir/route_nets.txt w]
puts $out [join $route_nets \n]
close $out
set out [open $out_dir/removed_fill.txt w]
puts $out [join [lsort $removed_names] \n]
close $out

puts [format "spares: %d groups, %d cells, %.0f um2; fill: %d cells removed, %d placed" \
  $group_count $spare_cells [expr {$spare_area / $dbu / $dbu}] [llength $removed_names] $new_fill]

check_placement -verbose
write_def $out_dir/spares_edit.def
