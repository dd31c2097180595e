# ==============================================================================
# route_held.tcl : route listed nets, every other wire held
# ==============================================================================

source [file join [file dirname [info script]] held_wires.tcl]

read_lefs
read_def $::env(HELD_DEF_IN)
set_thread_count $::env(HELD_THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
set start [clock milliseconds]

proc route_error {message} {
  puts "HELD-ERROR $message"
  incr ::failed
}

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Net lists
# ------------------------------------------------------------------------------

set route_nets {}
foreach name [read_net_list $::env(HELD_ROUTE_NETS)] {
  set net [find_net_named $name]
  if {$net eq "NULL"} {
    route_error "net $name to route is not in the design"
  } else {
    lappend route_nets $net
  }
}
set prune_nets {}
foreach name [read_net_list $::env(HELD_PRUNE_NETS)] {
  set net [find_net_named $name]
  if {$net eq "NULL"} {
    route_error "net $name to prune is not in the design"
  } elseif {[lsearch -exact $route_nets $net] >= 0} {
    route_error "net $name is listed both to route and to prune"
  } else {
    lappend prune_nets $net
  }
}

# Extend nets lost pins and gained others; the list is optional
set extend_nets {}
if {[info exists ::env(HELD_EXTEND_NETS)]} {
  foreach name [read_net_list $::env(HELD_EXTEND_NETS)] {
    set net [find_net_named $name]
    if {$net eq "NULL"} {
      route_error "net $name to extend is not in the design"
    } elseif {[lsearch -exact [concat $route_nets $prune_nets] $net] >= 0} {
      route_error "net $name is listed to extend and to route or prune"
    } else {
      lappend extend_nets $net
    }
  }
}
foreach net [concat $route_nets $prune_nets $extend_nets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    route_error "net [$net getName] is a supply or special net"
  }
}
if {$failed > 0} {
  exit 1
}
puts "held: [llength $route_nets] nets to route, [llength $prune_nets] nets to prune, [llength $extend_nets] nets to extend"

# ------------------------------------------------------------------------------
# Wire edits
# ------------------------------------------------------------------------------

proc encode_items {net items} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $items] == 0} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    set kind [lindex $item 0]
    set layer [expr {$kind eq "via" ? [[lindex $item 1] getBottomLayer] : [lindex $item 1]}]
    lassign [lrange $item 2 3] type rule
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    switch -- $kind {
      segment {
        lassign [lrange $item 4 9] x1 y1 e1 x2 y2 e2
        $encoder addPoint $x1 $y1 {*}$e1
        $encoder addPoint $x2 $y2 {*}$e2
      }
      via {
        lassign [lrange $item 4 5] x y
        $encoder addPoint $x $y
        set via [lindex $item 1]
        if {[lindex $item 6]} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      patch {
        lassign [lrange $item 4 9] x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Wires become special wires of the same shapes. The signature is read back
# from the special wires, so that a change by the router shows against it.
# A shape on the layer of CARVE ({LAYER X1 Y1 X2 Y2}) that overlaps its box
# is held without that box.
proc hold_net {net {carve {}}} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
        continue
      }
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set pieces [list $rect]
      if {[llength $carve] > 0 && [$shape getTechLayer] eq [lindex $carve 0] && \
          [overlaps $rect [lrange $carve 1 4]]} {
        set pieces [subtract_box $rect [lrange $carve 1 4]]
      }
      foreach piece $pieces {
        odb::dbSBox_create $swire [$shape getTechLayer] {*}$piece NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Parts of RECT outside BOX, as up to four rectangles
proc subtract_box {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box cx1 cy1 cx2 cy2
  set pieces {}
  foreach piece [list [list $x1 $y1 [expr {min($x2, $cx1)}] $y2] \
                      [list [expr {max($x1, $cx2)}] $y1 $x2 $y2] \
                      [list [expr {max($x1, $cx1)}] $y1 [expr {min($x2, $cx2)}] [expr {min($y2, $cy1)}]] \
                      [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy2)}] [expr {min($x2, $cx2)}] $y2]] {
    lassign $piece px1 py1 px2 py2
    if {$px2 > $px1 && $py2 > $py1} {
      lappend pieces $piece
    }
  }
  return $pieces
}

proc held_signature {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend shapes "[$via getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      } else {
        lappend shapes "[[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      }
    }
  }
  return [lsort $shapes]
}

proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

proc segment_length {item} {
  lassign [lrange $item 4 9] x1 y1 e1 x2 y2 e2
  return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

# ------------------------------------------------------------------------------
# Pruning
# ------------------------------------------------------------------------------

# A branch is cut back, leaf by leaf, while its end touches no pin of the
# net. Held items (Via4 and up) are then put back, so a held stub off a dead
# branch is left floating on its Metal4 landing.
proc prune_items {net items cut_name {keep {}}} {
  upvar $cut_name cut
  set edges [wire_graph $items]
  set terminals [pin_nodes $items $edges [pin_shapes $net]]
  foreach node $keep {
    dict lappend terminals $node kept
  }

  set neighbours [dict create]
  set at_node [dict create]
  set position 0
  foreach edge $edges {
    lassign $edge kind index a b
    dict lappend at_node $a $position
    if {$a ne $b} {
      dict lappend at_node $b $position
      dict set neighbours $a $b 1
      dict set neighbours $b $a 1
    } elseif {![dict exists $neighbours $a]} {
      dict set neighbours $a {}
    }
    incr position
  }

  set alive [lrepeat [llength $edges] 1]
  set queue [dict keys $at_node]
  while {[llength $queue] > 0} {
    set node [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $terminals $node] || ![dict exists $at_node $node]} {
      continue
    }
    set others [dict keys [dict get $neighbours $node]]
    if {[llength $others] > 1} {
      continue
    }
    # A branch is cut back to its held shapes and no further, so that a
    # held via or Metal5 hop inside a dead branch stays joined to the net
    set held_here 0
    foreach position [dict get $at_node $node] {
      if {[item_held [lindex $items [lindex $edges $position 1]]]} {
        set held_here 1
      }
    }
    if {$held_here} {
      continue
    }
    foreach position [dict get $at_node $node] {
      lset alive $position 0
    }
    dict unset at_node $node
    foreach other $others {
      dict unset neighbours $other $node
      lappend queue $other
    }
  }

  # Held items come back whether or not they were cut
  set position 0
  foreach edge $edges {
    if {![lindex $alive $position] && [item_held [lindex $items [lindex $edge 1]]]} {
      lset alive $position 1
    }
    incr position
  }

  # A node of the kept wire where only via enclosures are left on a layer
  # gets back a cut patch there, or else a piece of a cut segment long
  # enough for the layer's minimum area. This covers the Metal4 landing of a
  # held Via4 and the end of a branch cut back to a via stack.
  set covered [dict create]
  set bare [dict create]
  set position 0
  foreach edge $edges {
    lassign $edge kind index a b
    if {[lindex $alive $position]} {
      if {$kind eq "via"} {
        dict set bare $a 1
        dict set bare $b 1
      } else {
        dict set covered $a 1
        dict set covered $b 1
      }
    }
    incr position
  }
  set restored [dict create]
  set pieces [dict create]
  foreach node [dict keys $bare] {
    if {[dict exists $covered $node] || [dict exists $terminals $node]} {
      continue
    }
    set patch -1
    set segment -1
    set position 0
    foreach edge $edges {
      lassign $edge kind index a b
      if {![lindex $alive $position] && ($a eq $node || $b eq $node)} {
        if {$kind eq "patch" && $patch < 0} {
          set patch $position
        } elseif {$kind eq "segment" && $segment < 0} {
          set segment $position
        }
      }
      incr position
    }
    if {$patch >= 0} {
      lset alive $patch 1
      dict set restored $patch 1
    } elseif {$segment >= 0} {
      lassign [lindex $edges $segment] kind index a b ax ay bx by
      set layer [lindex $items $index 1]
      # The reader gives the minimum area in square database units
      set area [$layer getArea]
      if {$area < 100} {
        set area [expr {$area * $::dbu * $::dbu}]
      }
      set width [$layer getWidth]
      set need [expr {int(ceil(($area / double($width) - $width) / 10.0)) * 10}]
      if {$b eq $node} {
        lassign [list $bx $by $ax $ay] ax ay bx by
      }
      set take [expr {min(abs($bx - $ax) + abs($by - $ay), max($need, 0))}]
      set ex [expr {$ax + ($bx > $ax ? $take : ($bx < $ax ? -$take : 0))}]
      set ey [expr {$ay + ($by > $ay ? $take : ($by < $ay ? -$take : 0))}]
      dict lappend pieces $index [list $ax $ay $ex $ey]
      set name [$layer getName]
      dict set cut $name kept [expr {[dict get $cut $name kept] + $take}]
      dict set cut $name length [expr {[dict get $cut $name length] - $take}]
    } else {
      puts "held: [$net getName] keeps only via enclosures at [lrange [split $node] 1 2] on layer [lindex [split $node] 0]"
    }
  }

  set kept {}
  set position 0
  foreach edge $edges {
    lassign $edge kind index a b ax ay bx by
    set item [lindex $items $index]
    if {[lindex $alive $position]} {
      if {$kind eq "segment"} {
        dict lappend pieces $index [list $ax $ay $bx $by]
      } elseif {[lsearch -exact $kept $index] < 0} {
        lappend kept $index
      }
    } else {
      set layer [item_layer_name $item]
      if {$kind eq "segment"} {
        dict set cut $layer length [expr {[dict get $cut $layer length] + abs($bx - $ax) + abs($by - $ay)}]
      }
      dict set cut $layer shapes [expr {[dict get $cut $layer shapes] + 1}]
    }
    incr position
  }

  # Kept pieces of one segment are joined where they meet; an end that is an
  # end of the old segment keeps its extension
  set result {}
  set index 0
  foreach item $items {
    if {[lindex $item 0] ne "segment"} {
      if {[lsearch -exact $kept $index] >= 0} {
        lappend result $item
      }
    } elseif {[dict exists $pieces $index]} {
      lassign [lrange $item 4 9] x1 y1 e1 x2 y2 e2
      set spans {}
      foreach piece [dict get $pieces $index] {
        lassign $piece ax ay bx by
        set from [expr {abs($ax - $x1) + abs($ay - $y1)}]
        set to [expr {abs($bx - $x1) + abs($by - $y1)}]
        lappend spans [list [expr {min($from, $to)}] [expr {max($from, $to)}]]
      }
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
          lappend merged $span
        }
      }
      set total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set dx [expr {$x2 > $x1 ? 1 : ($x2 < $x1 ? -1 : 0)}]
      set dy [expr {$y2 > $y1 ? 1 : ($y2 < $y1 ? -1 : 0)}]
      foreach span $merged {
        lassign $span from to
        set begin_ext [expr {$from == 0 ? $e1 : {}}]
        set end_ext [expr {$to == $total ? $e2 : {}}]
        lappend result [list segment [lindex $item 1] [lindex $item 2] [lindex $item 3] \
          [expr {$x1 + $dx * $from}] [expr {$y1 + $dy * $from}] $begin_ext \
          [expr {$x1 + $dx * $to}] [expr {$y1 + $dy * $to}] $end_ext]
      }
    }
    incr index
  }
  return $result
}

# Groups of a wire that touch no pin, as {LAYERS BOX}
proc floating_groups {net items} {
  set edges [wire_graph $items]
  set terminals [pin_nodes $items $edges [pin_shapes $net]]
  lassign [edge_groups $edges] groups parents
  set floating {}
  dict for {root members} $groups {
    set touched 0
    set layers {}
    set box {}
    foreach position $members {
      set edge [lindex $edges $position]
      foreach node [lrange $edge 2 3] {
        if {[dict exists $terminals $node]} {
          set touched 1
        }
      }
      set name [item_layer_name [lindex $items [lindex $edge 1]]]
      if {[lsearch -exact $layers $name] < 0} {
        lappend layers $name
      }
      lassign [lrange $edge 4 7] ax ay bx by
      if {$box eq ""} {
        set box [list $ax $ay $ax $ay]
      }
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $ax, $bx)}] [expr {min($y1, $ay, $by)}] \
                 [expr {max($x2, $ax, $bx)}] [expr {max($y2, $ay, $by)}]]
    }
    if {!$touched} {
      lappend floating [list [lsort $layers] $box]
    }
  }
  return $floating
}

proc cut_counts {} {
  set cut [dict create]
  foreach layer [[[ord::get_db_block] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      dict set cut [$layer getName] [dict create shapes 0 length 0 kept 0]
    }
  }
  return $cut
}

# An extend net keeps part of its dead branch where that brings its wiring
# nearer to its new pins: the branch is then cut back only to the node,
# on Metal2 to Metal4, that lies nearest to them. A node is taken only if the
# wiring kept up to it lies on no pin of another touched net and ends there
# on a segment. New pins are those that the input wiring misses.
proc branch_point {net items others} {
  set reached [concat {*}[reached_groups $net $items]]
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $reached} {
      lappend old_pins $iterm
    } else {
      lappend new_pins $iterm
    }
  }
  if {[llength $new_pins] == 0 || [llength $old_pins] == 0} {
    return {}
  }
  lassign [pin_centre $new_pins] px py

  set scratch [cut_counts]
  set plain [prune_items $net $items scratch]
  set plain_nodes [dict create]
  foreach edge [wire_graph $plain] {
    dict set plain_nodes [lindex $edge 2] 1
    dict set plain_nodes [lindex $edge 3] 1
  }
  set baseline -1
  if {[llength [reached_groups $net $plain]] > 0} {
    foreach node [dict keys $plain_nodes] {
      lassign $node layer_id x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$baseline < 0 || $distance < $baseline} {
        set baseline $distance
      }
    }
  } else {
    foreach iterm $old_pins {
      lassign [pin_centre [list $iterm]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$baseline < 0 || $distance < $baseline} {
        set baseline $distance
      }
    }
  }

  set levels [dict create]
  foreach layer [[[ord::get_db_block] getTech] getLayers] {
    dict set levels [$layer getId] [$layer getRoutingLevel]
  }
  set candidates {}
  foreach edge [wire_graph $items] {
    foreach node [lrange $edge 2 3] {
      lassign $node layer_id x y
      set level [dict get $levels $layer_id]
      if {[dict exists $plain_nodes $node] || $level < 2 || $level >= $::held_metal_level} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $baseline} {
        lappend candidates [list $distance $node]
      }
    }
  }
  foreach candidate [lrange [lsort -unique -integer -index 0 $candidates] 0 9] {
    set node [lindex $candidate 1]
    set scratch [cut_counts]
    set kept [prune_items $net $items scratch [list $node]]
    if {[llength [foreign_pins $net $kept $others]] > 0} {
      continue
    }
    foreach edge [wire_graph $kept] {
      if {[lindex $edge 0] eq "segment" && $node in [lrange $edge 2 3]} {
        return $node
      }
    }
  }
  return {}
}

proc pin_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

set cut [cut_counts]
set held_layers [held_layer_names]
set touched [concat $route_nets $prune_nets $extend_nets]
set pruned_items [dict create]
set input_held [dict create]
set stubs 0
foreach net [concat $prune_nets $extend_nets] {
  set items [wire_items $net]
  dict set input_held $net [held_keys $items]
  set keep {}
  if {$net in $extend_nets} {
    set point [branch_point $net $items $touched]
    if {[llength $point] > 0} {
      set keep [list $point]
      lassign $point layer_id x y
      puts [format "held: %s keeps its dead branch up to (%.3f %.3f) on %s" [$net getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[layer_with_id $layer_id] getName]]
    }
  }
  set kept [prune_items $net $items cut $keep]
  encode_items $net $kept
  set kept [wire_items $net]
  dict set pruned_items $net $kept
  puts "held: pruned [$net getName] from [llength $items] to [llength $kept] items"
  foreach group [floating_groups $net $kept] {
    lassign $group layers box
    set where "[join $layers {, }] at [lmap value $box {expr {$value / double($dbu)}}]"
    set others {}
    foreach layer $layers {
      if {$layer ni [concat $held_layers Metal4]} {
        lappend others $layer
      }
    }
    if {[llength $others] == 0} {
      incr stubs
      puts "held: [$net getName] keeps a floating held stub on $where"
    } else {
      route_error "[$net getName] is left with floating wire on $where"
    }
  }
}

puts "held: cut from the pruned nets, by layer"
puts [format "  %-10s %8s %12s %12s" layer shapes "length um" "kept um"]
dict for {layer counts} $cut {
  if {[dict get $counts shapes] > 0 || [dict get $counts kept] > 0} {
    puts [format "  %-10s %8d %12.3f %12.3f" $layer [dict get $counts shapes] \
      [expr {[dict get $counts length] / double($dbu)}] [expr {[dict get $counts kept] / double($dbu)}]]
    if {$layer in $held_layers} {
      route_error "shapes were cut on held layer $layer"
    }
  }
}
puts "held: $stubs floating held stubs kept"

# ------------------------------------------------------------------------------
# Pins left under kept wiring
# ------------------------------------------------------------------------------

# Kept wiring can still lie on a pin that the net lost, or just above it:
# a tie net that ran over a spare's input on its way to the next spare keeps
# that run after the input's via is cut. The input, now on another touched
# net, is then shorted or has no room for a via. A net whose wiring lies
# below the held layers is routed anew; one with held shapes fails.
foreach net [concat $prune_nets $extend_nets] {
  set foreign [foreign_pins $net [dict get $pruned_items $net] $touched]
  if {[llength $foreign] == 0} {
    continue
  }
  set where [join [lsort -unique [lmap pin $foreign {format "%s (%s)" [lindex $pin 0] [lindex $pin 4]}]] ", "]
  if {[llength [dict get $input_held $net]] > 0} {
    route_error "[$net getName] keeps wiring over $where and has held shapes"
    continue
  }
  puts "held: [$net getName] keeps wiring over $where; it is routed anew"
  set prune_nets [lsearch -all -inline -not -exact $prune_nets $net]
  set extend_nets [lsearch -all -inline -not -exact $extend_nets $net]
  dict unset pruned_items $net
  lappend route_nets $net
}

# ------------------------------------------------------------------------------
# Branches of the extend nets
# ------------------------------------------------------------------------------

# The router takes a net that has regular wiring for one to route again,
# and rips up and reroutes that wiring, held layers included. An extend net
# is therefore held like every other net, and the pins that its kept wiring
# misses are routed as a branch net of their own. The branch ends on an
# anchor, a piece of a kept Metal2 to Metal4 segment that is cut out of the
# held shapes and given to the branch as a pin for the session. Its wiring
# joins the net's after routing.
set anchor_margin [expr {round(0.6 * $dbu)}]
set anchor_length [expr {round(1.0 * $dbu)}]
set anchor_least  [expr {round(0.4 * $dbu)}]
set anchor_gap    [expr {round(0.05 * $dbu)}]

proc plan_branch {net items} {
  set edges [wire_graph $items]
  set terminals [pin_nodes $items $edges [pin_shapes $net]]
  lassign [edge_groups $edges] groups parents
  set pin_groups {}
  set reached {}
  dict for {root members} $groups {
    set names {}
    foreach position $members {
      foreach node [lrange [lindex $edges $position] 2 3] {
        if {[dict exists $terminals $node]} {
          lappend names {*}[dict get $terminals $node]
        }
      }
    }
    if {[llength $names] > 0} {
      lappend pin_groups $members
      lappend reached {*}$names
    }
  }
  set missed {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $reached} {
      lappend missed $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ni $reached} {
      error "port [$bterm getName] is not reached by the kept wiring"
    }
  }
  if {[llength $missed] == 0} {
    return {}
  }
  if {[llength $pin_groups] == 0} {
    return [list [$net getITerms] {} {}]
  }
  if {[llength $pin_groups] > 1} {
    error "its kept wiring falls into [llength $pin_groups] groups with pins"
  }

  # Anchor: the piece of a kept segment nearest to the missed pins, clear
  # of the nodes at its ends
  lassign [pin_centre $missed] px py
  set best {}
  foreach position [lindex $pin_groups 0] {
    lassign [lindex $edges $position] kind index a b ax ay bx by
    if {$kind ne "segment"} {
      continue
    }
    set layer [lindex $items $index 1]
    set level [layer_level $layer]
    if {$level < 2 || $level >= $::held_metal_level} {
      continue
    }
    # The held pieces left beside the cut must keep the layer's minimum area
    set area [$layer getArea]
    if {$area < 100} {
      set area [expr {$area * $::dbu * $::dbu}]
    }
    set gap [expr {[$layer getSpacing] + $::anchor_gap}]
    set margin [expr {max($::anchor_margin, int(ceil($area / double([$layer getWidth]))) + $gap)}]
    set horizontal [expr {$ay == $by}]
    if {$horizontal} {
      lassign [list $ax $bx $px] from to along
    } else {
      lassign [list $ay $by $py] from to along
    }
    set low [expr {min($from, $to) + $margin}]
    set high [expr {max($from, $to) - $margin}]
    if {$high - $low < $::anchor_least} {
      continue
    }
    # Ends on the manufacturing grid
    set grid [expr {max(1, [[[ord::get_db_block] getTech] getManufacturingGrid])}]
    set half [expr {(min($::anchor_length, $high - $low) / 2 / $grid) * $grid}]
    set low [expr {(($low + $grid - 1) / $grid) * $grid}]
    set high [expr {($high / $grid) * $grid}]
    set centre [expr {max($low + $half, min($high - $half, ($along / $grid) * $grid))}]
    set half_width [expr {[$layer getWidth] / 2}]
    if {$horizontal} {
      set box [list [expr {$centre - $half}] [expr {$ay - $half_width}] [expr {$centre + $half}] [expr {$ay + $half_width}]]
      set distance [expr {abs($centre - $px) + abs($ay - $py)}]
    } else {
      set box [list [expr {$ax - $half_width}] [expr {$centre - $half}] [expr {$ax + $half_width}] [expr {$centre + $half}]]
      set distance [expr {abs($ax - $px) + abs($centre - $py)}]
    }
    # The held piece is cut back a spacing further, so that the anchor and
    # the net's own shapes, two nets for the session, do not touch
    if {$horizontal} {
      set carve [list [expr {[lindex $box 0] - $gap}] [lindex $box 1] [expr {[lindex $box 2] + $gap}] [lindex $box 3]]
    } else {
      set carve [list [lindex $box 0] [expr {[lindex $box 1] - $gap}] [lindex $box 2] [expr {[lindex $box 3] + $gap}]]
    }
    if {[llength $best] == 0 || $distance < [lindex $best 0]} {
      set best [list $distance [concat [list $layer] $box] [concat [list $layer] $carve]]
    }
  }
  if {[llength $best] == 0} {
    error "its kept wiring has no Metal2 to Metal4 segment long enough for an anchor"
  }
  return [list $missed [lindex $best 1] [lindex $best 2]]
}

set plans [dict create]
foreach net $extend_nets {
  if {[catch {plan_branch $net [dict get $pruned_items $net]} plan]} {
    route_error "[$net getName]: $plan"
    continue
  }
  if {[llength $plan] == 0} {
    puts "held: [$net getName] reaches its pins with its kept wiring"
    continue
  }
  dict set plans $net $plan
  lassign $plan missed anchor
  set names [join [lmap iterm $missed {string map {\\ {}} [$iterm getName]}] ", "]
  if {[llength $anchor] == 0} {
    puts "held: [$net getName] keeps no wiring on its pins; a branch joins $names"
  } else {
    puts [format "held: %s gets a branch from %s at (%.3f %.3f) to %s" [$net getName] [[lindex $anchor 0] getName] \
      [expr {([lindex $anchor 1] + [lindex $anchor 3]) / 2.0 / $dbu}] \
      [expr {([lindex $anchor 2] + [lindex $anchor 4]) / 2.0 / $dbu}] $names]
  }
}
if {$failed > 0} {
  puts "HELD-ERROR $failed errors before routing"
  exit 1
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

foreach net $route_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set held_nets {}
set signatures [dict create]
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $route_nets $net] >= 0} {
    continue
  }
  hold_net $net [expr {[dict exists $plans $net] ? [lindex [dict get $plans $net] 2] : {}}]
  lappend held_nets $net
  set signature [held_signature $net]
  dict set signatures $net $signature
  incr shapes [llength $signature]
}
puts "held: [llength $held_nets] nets held as special wiring with $shapes shapes ([elapsed])"

set placement {}
foreach inst [$block getInsts] {
  lappend placement "[$inst getName] [$inst getLocation] [$inst getOrient]"
}

# Branch nets take the missed pins, and the anchor as a port, for the session
set branches {}
set index 0
dict for {net plan} $plans {
  lassign $plan missed anchor carve
  set branch [odb::dbNet_create $block "held_branch_$index"]
  foreach iterm $missed {
    $iterm disconnect
    $iterm connect $branch
  }
  set port NULL
  if {[llength $anchor] > 0} {
    set port [odb::dbBTerm_create $branch "held_anchor_$index"]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}$anchor
    $pin setPlacementStatus FIRM
  }
  lappend branches [list $net $branch $missed $port]
  incr index
}
puts "held: [llength $branches] branch nets"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set bottom_layer Metal1
set top_layer    Metal4
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -guide_file [file rootname $::env(HELD_DEF_OUT)].guide -verbose
puts "held: global route done ([elapsed])"

# Antenna cures are held to metal bridges, because the cure with diodes
# would add cells
set drc_report [file rootname $::env(HELD_DEF_OUT)]_drc.rpt
file delete $drc_report
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -bridge_antennas \
  -no_timing \
  -verbose 1
puts "held: detailed route done ([elapsed])"

if {![file exists $drc_report]} {
  route_error "the router wrote no violation report"
  set violations -1
} else {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "held: router violations $violations"
if {$violations != 0} {
  route_error "the router left $violations violations ($drc_report)"
}

# ------------------------------------------------------------------------------
# Checks on the routing session
# ------------------------------------------------------------------------------

set moved 0
foreach net $held_nets {
  if {[held_signature $net] ne [dict get $signatures $net]} {
    incr moved
    if {$moved <= 10} {
      route_error "held net [$net getName] changed in routing"
    }
  }
}
puts "held: $moved held nets changed in routing"

set now {}
foreach inst [$block getInsts] {
  lappend now "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
if {$now ne $placement} {
  route_error "cells were added, removed or moved in routing"
}

set usage [dict create]
foreach net [concat $route_nets [lmap branch $branches {lindex $branch 1}]] {
  set items [wire_items $net]
  if {[llength $items] == 0} {
    route_error "[$net getName] has no wiring after routing"
  }
  foreach item $items {
    set layer [item_layer_name $item]
    dict incr usage "$layer shapes"
    if {[lindex $item 0] eq "segment"} {
      dict incr usage "$layer length" [segment_length $item]
    }
    set level [expr {[lindex $item 0] eq "via" ? [layer_level [[lindex $item 1] getBottomLayer]] + 1 : [layer_level [lindex $item 1]]}]
    if {$level > [layer_level [[$block getTech] findLayer $top_layer]]} {
      route_error "[$net getName] is routed on $layer"
    }
  }
}
puts "held: wiring of the routed nets and branches, by layer"
puts [format "  %-10s %8s %12s" layer shapes "length um"]
foreach layer [[$block getTech] getLayers] {
  set name [$layer getName]
  if {[dict exists $usage "$name shapes"]} {
    set length [expr {[dict exists $usage "$name length"] ? [dict get $usage "$name length"] / double($dbu) : 0}]
    puts [format "  %-10s %8d %12.3f" $name [dict get $usage "$name shapes"] $length]
  }
}

# ------------------------------------------------------------------------------
# Branches joined to their nets
# ------------------------------------------------------------------------------

# Each branch must reach all its pins, the anchor among them, in one piece.
# Its wiring then joins the kept wiring of its net, the pins go back, and
# the net's shapes from Via4 up must be exactly those of the input DEF.
set joined [dict create]
foreach branch $branches {
  lassign $branch net branch_net missed port
  set items [wire_items $branch_net]
  set reached [reached_groups $branch_net $items]
  set wanted [lsort -unique [lmap pin [pin_shapes $branch_net] {lindex $pin 5}]]
  if {[llength $reached] != 1 || [lindex $reached 0] ne $wanted} {
    route_error "branch of [$net getName] reaches [llength [lsort -unique [concat {*}$reached]]] of its [llength $wanted] pins in [llength $reached] groups"
  }
  dict set joined $net $items
  puts "held: branch of [$net getName] has [llength $items] items"

  if {[$branch_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$branch_net getWire]
  }
  if {$port ne "NULL"} {
    odb::dbBTerm_destroy $port
  }
  foreach iterm $missed {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $branch_net
}

foreach net $extend_nets {
  release_net $net
  set items [dict get $pruned_items $net]
  if {[dict exists $joined $net]} {
    set items [concat $items [dict get $joined $net]]
  }
  encode_items $net $items
  set items [wire_items $net]

  # Kept dead wiring beyond the branch's landing is cut back once more
  set scratch [cut_counts]
  set trimmed [prune_items $net $items scratch]
  if {[llength $trimmed] != [llength $items]} {
    encode_items $net $trimmed
    puts "held: [$net getName] trimmed by [expr {[llength $items] - [llength [wire_items $net]]}] items past its branch"
    set items [wire_items $net]
  }
  if {[held_keys $items] ne [dict get $input_held $net]} {
    route_error "[$net getName] changed from Via4 up"
  }
  set reached [reached_groups $net $items]
  set wanted [lsort -unique [lmap pin [pin_shapes $net] {lindex $pin 5}]]
  if {[llength $reached] != 1 || [lindex $reached 0] ne $wanted} {
    route_error "[$net getName] does not reach its pins in one piece after the join"
  }
  puts "held: extended [$net getName] to [llength $items] items, [llength [dict get $input_held $net]] from Via4 up as in the input"
}

# ------------------------------------------------------------------------------
# Scratch DEF
# ------------------------------------------------------------------------------

# Pruned nets get their regular wiring back. Held nets are written without
# wiring, since some held shapes (patches of odd size) have no special-wire
# form in DEF; the splice takes every held net from the input DEF.
foreach net $prune_nets {
  release_net $net
  encode_items $net [dict get $pruned_items $net]
}
foreach net $held_nets {
  if {[dict exists $pruned_items $net]} {
    continue
  }
  release_net $net
}

if {$failed > 0} {
  puts "HELD-ERROR $failed errors, no DEF written"
  exit 1
}
write_def $::env(HELD_DEF_OUT)
puts "held: wrote $::env(HELD_DEF_OUT) ([elapsed])"
