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
foreach net [concat $route_nets $prune_nets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    route_error "net [$net getName] is a supply or special net"
  }
}
if {$failed > 0} {
  exit 1
}
puts "held: [llength $route_nets] nets to route, [llength $prune_nets] nets to prune"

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
proc hold_net {net} {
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
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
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
proc prune_items {net items cut_name} {
  upvar $cut_name cut
  set edges [wire_graph $items]
  set terminals [pin_nodes $items $edges [pin_shapes $net]]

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

set cut [dict create]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set cut [$layer getName] [dict create shapes 0 length 0 kept 0]
  }
}
set held_layers [held_layer_names]
set pruned_items [dict create]
set stubs 0
foreach net $prune_nets {
  set items [wire_items $net]
  set kept [prune_items $net $items cut]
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
  hold_net $net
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
foreach net $route_nets {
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
puts "held: wiring of the routed nets, by layer"
puts [format "  %-10s %8s %12s" layer shapes "length um"]
foreach layer [[$block getTech] getLayers] {
  set name [$layer getName]
  if {[dict exists $usage "$name shapes"]} {
    set length [expr {[dict exists $usage "$name length"] ? [dict get $usage "$name length"] / double($dbu) : 0}]
    puts [format "  %-10s %8d %12.3f" $name [dict get $usage "$name shapes"] $length]
  }
}

# ------------------------------------------------------------------------------
# Scratch DEF
# ------------------------------------------------------------------------------

# Pruned nets get their regular wiring back. Held nets are written without
# wiring, since some held shapes (patches of odd size) have no special-wire
# form in DEF; the splice takes every held net from the input DEF.
dict for {net items} $pruned_items {
  release_net $net
  encode_items $net $items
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
