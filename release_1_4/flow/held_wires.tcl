# ==============================================================================
# held_wires.tcl : wire graphs of routed nets, for pruning and checks
# ==============================================================================

# Vias from this cut level up, and metal from this routing level up, are held
# masks in a metal-only ECO
set ::held_via_level   4
set ::held_metal_level 5

proc read_lefs {} {
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
  }
}

proc read_net_list {path} {
  set stream [open $path]
  set names {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && [lsearch -exact $names $line] < 0} {
      lappend names $line
    }
  }
  close $stream
  return $names
}

proc find_net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $net
}

proc layer_level {layer} {
  return [$layer getRoutingLevel]
}

proc layer_with_id {id} {
  foreach layer [[[ord::get_db_block] getTech] getLayers] {
    if {[$layer getId] == $id} {
      return $layer
    }
  }
  return NULL
}

proc via_held {via} {
  return [expr {[layer_level [$via getBottomLayer]] >= $::held_via_level}]
}

# Names of the held layers, and of Metal4, which may stay under a held via
proc held_layer_names {} {
  set names {}
  foreach layer [[[ord::get_db_block] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [layer_level $layer] >= $::held_metal_level} {
      lappend names [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && \
              [layer_level [$layer getLowerLayer]] >= $::held_via_level} {
      lappend names [$layer getName]
    }
  }
  return $names
}

proc cut_name {via} {
  foreach layer [[[ord::get_db_block] getTech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] eq [$via getBottomLayer]} {
      return [$layer getName]
    }
  }
  return "cut_above_[[$via getBottomLayer] getName]"
}

# ------------------------------------------------------------------------------
# Decoding
# ------------------------------------------------------------------------------

# Items of a wire, as lists:
#   segment LAYER TYPE RULE X1 Y1 EXT1 X2 Y2 EXT2   (EXT is {} for the default)
#   via     VIA TYPE RULE X Y TECH   (TECH is 1 for a via of the LEF)
#   patch   LAYER TYPE RULE X Y DX1 DY1 DX2 DY2
proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer ""
  set type ROUTED
  set rule NULL
  set point {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        set point {}
      }
      4 - 5 {
        lassign [$decoder getPoint_ext] x y ext
        if {$op == 4} {
          set ext {}
        }
        if {[llength $point] > 0} {
          lassign $point x0 y0 ext0
          if {$x0 != $x && $y0 != $y} {
            error "[$net getName]: diagonal segment ($x0 $y0) ($x $y)"
          }
          lappend items [list segment $layer $type $rule $x0 $y0 $ext0 $x $y $ext]
        }
        set point [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $point x y
        lappend items [list via $via $type $rule $x $y [expr {$op == 7}]]
        set layer [$decoder getLayer]
        set point [list $x $y {}]
      }
      8 {
        lassign $point x y
        lappend items [concat [list patch $layer $type $rule $x $y] [$decoder getRect]]
      }
      9 - 10 {
      }
      11 {
        set rule [$decoder getRule]
      }
      12 {
        break
      }
      default {
        error "[$net getName]: wire code $op is not handled"
      }
    }
  }
  return $items
}

# ------------------------------------------------------------------------------
# Graph
# ------------------------------------------------------------------------------

# Nodes are "LAYER_ID X Y". Segments are split wherever a point of another
# item on the same layer lies on them, so that a branch that leaves a segment
# in its middle joins it there. Each edge is {KIND ITEM_INDEX NODE_A NODE_B}.
proc node_key {layer x y} {
  return "[$layer getId] $x $y"
}

proc wire_graph {items} {
  set points [dict create]
  set crossings [dict create]
  set index 0
  foreach item $items {
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer type rule x1 y1 e1 x2 y2 e2
        dict lappend points [$layer getId] [list $x1 $y1] [list $x2 $y2]
      }
      via {
        lassign $item kind via type rule x y
        dict lappend points [[$via getBottomLayer] getId] [list $x $y]
        dict lappend points [[$via getTopLayer] getId] [list $x $y]
      }
      patch {
        lassign $item kind layer type rule x y
        dict lappend points [$layer getId] [list $x $y]
      }
    }
  }

  # Crossings of a horizontal and a vertical segment on one layer
  set horizontal {}
  set vertical {}
  foreach item $items {
    if {[lindex $item 0] ne "segment"} {
      continue
    }
    lassign $item kind layer type rule x1 y1 e1 x2 y2 e2
    if {$y1 == $y2 && $x1 != $x2} {
      lappend horizontal [list [$layer getId] [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $y1]
    } elseif {$x1 == $x2 && $y1 != $y2} {
      lappend vertical [list [$layer getId] $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  foreach h $horizontal {
    lassign $h hl hx1 hx2 hy
    foreach v $vertical {
      lassign $v vl vx vy1 vy2
      if {$hl == $vl && $vx >= $hx1 && $vx <= $hx2 && $hy >= $vy1 && $hy <= $vy2} {
        dict lappend points $hl [list $vx $hy]
      }
    }
  }

  set edges {}
  set index 0
  foreach item $items {
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer type rule x1 y1 e1 x2 y2 e2
        set on {}
        foreach point [lsort -unique [dict get $points [$layer getId]]] {
          lassign $point x y
          if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
            lappend on [list $x $y [expr {abs($y - $y1)}]]
          } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
            lappend on [list $x $y [expr {abs($x - $x1)}]]
          }
        }
        set on [lsort -integer -index 2 $on]
        if {[llength $on] == 1} {
          set node [node_key $layer $x1 $y1]
          lappend edges [list segment $index $node $node $x1 $y1 $x1 $y1]
        }
        for {set i 1} {$i < [llength $on]} {incr i} {
          lassign [lindex $on [expr {$i - 1}]] ax ay
          lassign [lindex $on $i] bx by
          lappend edges [list segment $index [node_key $layer $ax $ay] [node_key $layer $bx $by] $ax $ay $bx $by]
        }
      }
      via {
        lassign $item kind via type rule x y
        lappend edges [list via $index [node_key [$via getBottomLayer] $x $y] [node_key [$via getTopLayer] $x $y] $x $y $x $y]
      }
      patch {
        lassign $item kind layer type rule x y
        set node [node_key $layer $x $y]
        lappend edges [list patch $index $node $node $x $y $x $y]
      }
    }
    incr index
  }
  return $edges
}

proc item_held {item} {
  switch -- [lindex $item 0] {
    via {
      return [via_held [lindex $item 1]]
    }
    default {
      return [expr {[layer_level [lindex $item 1]] >= $::held_metal_level}]
    }
  }
}

proc item_layer_name {item} {
  if {[lindex $item 0] eq "via"} {
    return [cut_name [lindex $item 1]]
  }
  return [[lindex $item 1] getName]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pin shapes of a net as {LAYER_ID X1 Y1 X2 Y2 PIN_NAME}
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getId] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Layer boxes of an edge, as {LAYER_ID NODE X1 Y1 X2 Y2}
proc edge_boxes {items edge} {
  lassign $edge kind index node_a node_b ax ay bx by
  set item [lindex $items $index]
  set boxes {}
  switch -- $kind {
    segment {
      set layer [lindex $item 1]
      set half [expr {[$layer getWidth] / 2}]
      set box [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
                 [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
      lappend boxes [concat [list [$layer getId] $node_a] $box] [concat [list [$layer getId] $node_b] $box]
    }
    via {
      set via [lindex $item 1]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set node [expr {$layer eq [$via getBottomLayer] ? $node_a : $node_b}]
        lappend boxes [list [$layer getId] $node [expr {$ax + [$box xMin]}] [expr {$ay + [$box yMin]}] \
                         [expr {$ax + [$box xMax]}] [expr {$ay + [$box yMax]}]]
      }
    }
    patch {
      lassign $item kind layer type rule x y dx1 dy1 dx2 dy2
      lappend boxes [list [$layer getId] $node_a [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $boxes
}

# Nodes that touch a pin shape of the net, as a dict NODE -> pin names
proc pin_nodes {items edges pins} {
  set found [dict create]
  foreach edge $edges {
    foreach box [edge_boxes $items $edge] {
      set layer [lindex $box 0]
      set node [lindex $box 1]
      foreach pin $pins {
        if {[lindex $pin 0] == $layer && [overlaps [lrange $box 2 5] [lrange $pin 1 4]]} {
          dict lappend found $node [lindex $pin 5]
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Components
# ------------------------------------------------------------------------------

proc find_root {parents_name node} {
  upvar $parents_name parents
  while {[dict get $parents $node] ne $node} {
    set node [dict get $parents $node]
  }
  return $node
}

# Connected groups of edges; returns a dict ROOT -> edge indices
proc edge_groups {edges} {
  set parents [dict create]
  foreach edge $edges {
    foreach node [lrange $edge 2 3] {
      dict set parents $node $node
    }
  }
  foreach edge $edges {
    set a [find_root parents [lindex $edge 2]]
    set b [find_root parents [lindex $edge 3]]
    if {$a ne $b} {
      dict set parents $a $b
    }
  }
  set groups [dict create]
  set position 0
  foreach edge $edges {
    dict lappend groups [find_root parents [lindex $edge 2]] $position
    incr position
  }
  return [list $groups $parents]
}

# ------------------------------------------------------------------------------
# Pins of other nets
# ------------------------------------------------------------------------------

# Cells by square of 10 um, built once
proc cell_buckets {} {
  if {[info exists ::cell_bucket_size]} {
    return
  }
  set ::cell_bucket_size [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ::cell_buckets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $::cell_bucket_size}]} {$bx <= [$box xMax] / $::cell_bucket_size} {incr bx} {
      for {set by [expr {[$box yMin] / $::cell_bucket_size}]} {$by <= [$box yMax] / $::cell_bucket_size} {incr by} {
        dict lappend ::cell_buckets "$bx $by" $inst
      }
    }
  }
}

# Signal pins that the wiring of a net overlaps, as {PIN LAYER X Y KIND}.
# KIND is "short" for a pin of another net, or of none, on the same layer,
# and "cover" for a pin of one of the nets in OTHERS one layer below, where
# the wiring takes the room of the via that would reach it.
proc foreign_pins {net items {others {}}} {
  cell_buckets
  set levels [dict create]
  foreach layer [[[ord::get_db_block] getTech] getLayers] {
    dict set levels [$layer getId] [$layer getRoutingLevel]
  }
  set found {}
  foreach edge [wire_graph $items] {
    foreach box [edge_boxes $items $edge] {
      lassign $box layer_id node x1 y1 x2 y2
      set level [dict get $levels $layer_id]
      set seen {}
      for {set bx [expr {$x1 / $::cell_bucket_size}]} {$bx <= $x2 / $::cell_bucket_size} {incr bx} {
        for {set by [expr {$y1 / $::cell_bucket_size}]} {$by <= $y2 / $::cell_bucket_size} {incr by} {
          if {![dict exists $::cell_buckets "$bx $by"]} {
            continue
          }
          foreach inst [dict get $::cell_buckets "$bx $by"] {
            if {$inst in $seen} {
              continue
            }
            lappend seen $inst
            foreach iterm [$inst getITerms] {
              set pin_net [$iterm getNet]
              if {$pin_net eq $net || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
              }
              foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {![overlaps [list $x1 $y1 $x2 $y2] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
                  continue
                }
                if {[$layer getId] == $layer_id} {
                  set kind short
                } elseif {[$layer getRoutingLevel] + 1 == $level && $pin_net in $others} {
                  set kind cover
                } else {
                  continue
                }
                lappend found [list [string map {\\ {}} [$iterm getName]] [$layer getName] \
                                 [lindex $node 1] [lindex $node 2] $kind]
              }
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Held items of a wire as sorted text keys, for comparison
proc held_keys {items} {
  set keys {}
  foreach item $items {
    if {![item_held $item]} {
      continue
    }
    switch -- [lindex $item 0] {
      via {
        lappend keys "via [[lindex $item 1] getName] [lrange $item 4 5]"
      }
      segment {
        lassign [lrange $item 4 9] x1 y1 e1 x2 y2 e2
        set ends [lsort [list [list $x1 $y1 $e1] [list $x2 $y2 $e2]]]
        lappend keys "segment [[lindex $item 1] getName] $ends"
      }
      patch {
        lappend keys "patch [[lindex $item 1] getName] [lrange $item 4 9]"
      }
    }
  }
  return [lsort $keys]
}

# Pins reached by each group of a wire that reaches any, as sorted lists
proc reached_groups {net items} {
  set edges [wire_graph $items]
  set terminals [pin_nodes $items $edges [pin_shapes $net]]
  lassign [edge_groups $edges] groups parents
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
      lappend reached [lsort -unique $names]
    }
  }
  return $reached
}
