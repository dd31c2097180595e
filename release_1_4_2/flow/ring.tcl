# ==============================================================================
# ring.tcl : core ring sides moved onto TopMetal2
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RING_DEF_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failed 0

proc ring_error {message} {
  puts "RING-ERROR $message"
  incr ::failed
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return [format "(%.2f %.2f) (%.2f %.2f)" [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
            [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
}

proc overlaps {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc sbox_rect {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

proc via_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via ne "NULL"} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set via [$sbox getTechVia]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Rules of the kit's technology LEF
set spacing   [um 1.64]
set cut       [um 0.9]
set cut_space [um 1.06]
set enclosure [um 0.5]

# Gap between a cut strap end and the ring of the other net
set strap_gap [um 2.0]

# ------------------------------------------------------------------------------
# TopVia2 arrays
# ------------------------------------------------------------------------------

# Each array fills a box of the given size with as many cuts as the rules
# allow; the arrays are block vias like those of the grid
set via_rule NULL
foreach via [$block getVias] {
  if {[$via getViaGenerateRule] ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1" \
        && [[$via getTopLayer] getName] eq "TopMetal2"} {
    set via_rule [$via getViaGenerateRule]
    set via_proto $via
    break
  }
}
if {$via_rule eq "NULL"} {
  ring_error "no generated TopMetal1 to TopMetal2 via in the grid"
}

proc top_via {width height} {
  set cols [expr {($width - 2 * $::enclosure + $::cut_space) / ($::cut + $::cut_space)}]
  set rows [expr {($height - 2 * $::enclosure + $::cut_space) / ($::cut + $::cut_space)}]
  if {$cols < 1 || $rows < 1} {
    ring_error "no TopVia2 cut fits [expr {$width / double($::dbu)}] x [expr {$height / double($::dbu)}] um"
    return NULL
  }
  set name "ring_via_${width}_${height}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set x_enclosure [expr {($width - $cols * $::cut - ($cols - 1) * $::cut_space) / 2}]
  set y_enclosure [expr {($height - $rows * $::cut - ($rows - 1) * $::cut_space) / 2}]
  set params [$::via_proto getViaParams]
  $params setXCutSize $::cut
  $params setYCutSize $::cut
  $params setXCutSpacing $::cut_space
  $params setYCutSpacing $::cut_space
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $params setXOrigin 0
  $params setYOrigin 0
  $params setXTopOffset 0
  $params setYTopOffset 0
  $params setXBottomOffset 0
  $params setYBottomOffset 0
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule $::via_rule
  $via setViaParams $params
  return $via
}

proc add_via {swire box} {
  lassign $box x0 y0 x1 y1
  set via [top_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  if {$via ne "NULL"} {
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  }
}

# ------------------------------------------------------------------------------
# Ring sides
# ------------------------------------------------------------------------------

set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set nets {VDD VSS}
set columns {}
set moved 0
foreach name $nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
        continue
      }
      set rect [sbox_rect $sbox]
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        continue
      }
      lassign $rect x0 y0 x1 y1
      if {$layer ne "TopMetal1" || $x1 - $x0 >= $y1 - $y0} {
        ring_error "$name ring side on $layer [box_text $rect] is not an upright TopMetal1 side"
        continue
      }
      lappend columns [list $name $rect $swire]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $top2 {*}$rect RING
      incr moved
    }
  }
}
if {$moved != 4} {
  ring_error "found $moved upright ring sides on TopMetal1, not 4"
}

# ------------------------------------------------------------------------------
# Vias onto the old sides
# ------------------------------------------------------------------------------

# Straps, pad connections and corners of a net now meet its side on
# TopMetal2 itself
set removed_vias 0
foreach name $nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [via_layers $sbox] ne {TopMetal1 TopMetal2}} {
        continue
      }
      set rect [sbox_rect $sbox]
      foreach column $columns {
        lassign $column column_net column_rect
        if {[overlaps $rect $column_rect]} {
          if {$column_net ne $name} {
            ring_error "$name via [box_text $rect] on the $column_net side"
          }
          odb::dbSBox_destroy $sbox
          incr removed_vias
          break
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Crossings under the other net's side
# ------------------------------------------------------------------------------

# TopMetal1 of the grid near the core's edges, which the new TopMetal1 must
# keep clear of
set reach [um 60]
set grid_top1 {}
foreach name $nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set rect [sbox_rect $sbox]
      lassign $rect x0 y0 x1 y1
      if {$x0 < [$core xMin] + $reach || $x1 > [$core xMax] - $reach} {
        lappend grid_top1 $rect
      }
    }
  }
}

# Widest span from a start edge towards the core, up to a limit, that keeps
# clear of the grid's TopMetal1 in a band
proc clear_span {from towards limit y0 y1} {
  set end [expr {$from + $towards * $limit}]
  foreach rect $::grid_top1 {
    lassign $rect x0 ry0 x1 ry1
    if {$ry0 >= $y1 + $::spacing || $ry1 <= $y0 - $::spacing} {
      continue
    }
    if {$towards > 0 && $x0 >= $from} {
      set end [expr {min($end, $x0 - $::spacing)}]
    } elseif {$towards < 0 && $x1 <= $from} {
      set end [expr {max($end, $x1 + $::spacing)}]
    }
  }
  return $end
}

# Sides by net, and the outer and inner x of each side of the die
set side_of {}
foreach column $columns {
  lassign $column column_net column_rect
  lassign $column_rect cx0 cy0 cx1 cy1
  set edge [expr {$cx1 <= [$core xMin] ? "west" : "east"}]
  dict set side_of $column_net $edge $column_rect
}

# A level TopMetal2 strap that ends on the side of the other net is cut back
# short of it. A strap that crosses it is cut short of it on both sides and
# joined under it by a TopMetal1 bridge, with a TopVia2 array at each end as
# wide as the room allows. A pad connection of the inner net, which crosses
# the outer side on its way in, runs on TopMetal1 from the pads' supply bus
# to its own side instead, with one TopVia2 array there.
set bridges {}
set crossings 0
set trimmed 0
set pad_runs 0
set via_width [expr {2 * $cut + $cut_space + 2 * $enclosure}]
set via_reach [um 20]
foreach name $nets {
  set net [$block findNet $name]
  set pad_vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [via_layers $sbox] eq {TopMetal1 TopMetal2}} {
        lappend pad_vias [list [sbox_rect $sbox] $sbox]
      }
    }
  }
  set gone {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[dict exists $gone $sbox]} {
        continue
      }
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2" || [$sbox getWireShapeType] eq "RING"} {
        continue
      }
      set rect [sbox_rect $sbox]
      lassign $rect x0 y0 x1 y1
      set cut_here {}
      set changed 0
      set pad_run {}
      foreach column $columns {
        lassign $column column_net column_rect
        lassign $column_rect cx0 cy0 cx1 cy1
        if {$column_net eq $name || ![overlaps $rect $column_rect $strap_gap]} {
          continue
        }
        set edge [expr {$cx1 <= [$core xMin] ? "west" : "east"}]
        set own [dict get $side_of $name $edge]
        lassign $own ox0 oy0 ox1 oy1
        if {($edge eq "west" && $x0 < $cx0 - $strap_gap && $ox0 > $cx1) ||
            ($edge eq "east" && $x1 > $cx1 + $strap_gap && $ox1 < $cx0)} {
          set pad_run [list $edge $own]
        } elseif {$x0 >= $cx0 - $strap_gap - $via_width} {
          set x0 [expr {$cx1 + $strap_gap}]
          set changed 1
          incr trimmed
        } elseif {$x1 <= $cx1 + $strap_gap + $via_width} {
          set x1 [expr {$cx0 - $strap_gap}]
          set changed 1
          incr trimmed
        } else {
          lappend cut_here [list $cx0 $cx1 $edge]
        }
      }
      set type [$sbox getWireShapeType]

      # Pad connection of the inner net
      if {$pad_run ne {}} {
        lassign $pad_run edge own
        lassign $own ox0 oy0 ox1 oy1
        if {$edge eq "west"} {
          set run [list $x0 $y0 $ox1 $y1]
        } else {
          set run [list $ox0 $y0 $x1 $y1]
        }
        foreach pad_via $pad_vias {
          lassign $pad_via via_rect via_box
          if {[overlaps $via_rect $rect] && ![overlaps $via_rect $own] && ![dict exists $gone $via_box]} {
            odb::dbSBox_destroy $via_box
            dict set gone $via_box 1
          }
        }
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $top1 {*}$run $type
        add_via $swire [list $ox0 $y0 $ox1 $y1]
        lappend bridges [list $name $run]
        incr pad_runs
        continue
      }
      if {!$changed && [llength $cut_here] == 0} {
        continue
      }
      if {$x1 - $x0 < $via_width} {
        ring_error "$name strap [box_text $rect] is too short once cut back"
        continue
      }
      odb::dbSBox_destroy $sbox

      # Straps of the outer net across the inner side
      set left $x0
      foreach span [lsort -integer -index 0 $cut_here] {
        lassign $span cx0 cx1 edge
        set end [expr {$cx0 - $strap_gap}]
        set start [expr {$cx1 + $strap_gap}]
        lassign [dict get $side_of $name $edge] ox0 oy0 ox1 oy1
        if {$edge eq "west"} {
          set outer_via [list $ox0 $y0 $end $y1]
          set inner_via [list $start $y0 [clear_span $start 1 $via_reach $y0 $y1] $y1]
        } else {
          set inner_via [list [clear_span $end -1 $via_reach $y0 $y1] $y0 $end $y1]
          set outer_via [list $start $y0 $ox1 $y1]
        }
        foreach via_rect [list $outer_via $inner_via] {
          lassign $via_rect vx0 vy0 vx1 vy1
          if {$vx1 - $vx0 < $via_width} {
            ring_error "$name strap [box_text $rect]: no room for a TopVia2 array at [box_text $via_rect]"
          }
        }
        odb::dbSBox_create $swire $top2 $left $y0 $end $y1 $type
        set bridge [list [expr {min([lindex $outer_via 0], [lindex $inner_via 0])}] $y0 \
                         [expr {max([lindex $outer_via 2], [lindex $inner_via 2])}] $y1]
        odb::dbSBox_create $swire $top1 {*}$bridge $type
        add_via $swire $outer_via
        add_via $swire $inner_via
        lappend bridges [list $name $bridge]
        set left $start
        incr crossings
      }
      odb::dbSBox_create $swire $top2 $left $y0 $x1 $y1 $type
    }
  }
}

# ------------------------------------------------------------------------------
# Rail stacks
# ------------------------------------------------------------------------------

# The followpins' via stacks end on TopMetal1 under the old sides. Each
# gets a TopMetal1 landing and a TopVia2 array onto its side, unless a
# bridge passes over it. A stack under a bridge of its own net lands on the
# bridge; one too close to a bridge loses its TopVia1, since its TopMetal1
# would be too narrow alone.
set landings 0
set on_bridge 0
set cut_stacks {}
set cut_off 0
set landing_height [expr {$cut + 2 * $enclosure + [um 0.1]}]
foreach name $nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [via_layers $sbox] ne {Metal5 TopMetal1}} {
        continue
      }
      set rect [sbox_rect $sbox]
      set column_rect {}
      foreach column $columns {
        lassign $column column_net candidate
        if {[overlaps $rect $candidate]} {
          if {$column_net ne $name} {
            ring_error "$name stack [box_text $rect] under the $column_net side"
          }
          set column_rect $candidate
        }
      }
      if {$column_rect eq {}} {
        continue
      }
      lassign $column_rect cx0 cy0 cx1 cy1
      lassign $rect x0 y0 x1 y1
      set middle [expr {($y0 + $y1) / 2}]
      set landing [list $cx0 [expr {$middle - $landing_height / 2}] $cx1 [expr {$middle + $landing_height / 2}]]
      set action land
      foreach bridge $bridges {
        lassign $bridge bridge_net bridge_rect
        if {$bridge_net eq $name && [inside $rect $bridge_rect]} {
          set action bridge
          break
        }
        if {[overlaps $landing $bridge_rect $spacing] || [overlaps $rect $bridge_rect $spacing]} {
          set action cut
        }
      }
      switch $action {
        land {
          odb::dbSBox_create $swire $top1 {*}$landing STRIPE
          add_via $swire $landing
          incr landings
        }
        bridge {
          incr on_bridge
        }
        cut {
          lappend cut_stacks [list $name [expr {($x0 + $x1) / 2}] $middle $rect]
          odb::dbSBox_destroy $sbox
          incr cut_off
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Stacks cut at TopVia1
# ------------------------------------------------------------------------------

# A stack cut at TopVia1 reaches no wire above its rail, and its Metal5
# would be a Via4 pad under the least area of Metal5 (M5.d). Each such
# stack goes whole, Via1 to Via4 with its fill patches, and leaves its
# rail. A followpin whose only stacks were cut is a short piece of row
# between the core's edge and a turned bank. It serves no cell, so it goes
# with them; one that touches a cell stops the stage. A stack whose Metal2
# to Metal5 meets any other wire of its net also stops the stage, since
# taking it out would part that wire from the rail.
proc stack_key {x y} {
  return "$x,$y"
}
set cut_keys {}
foreach stack $cut_stacks {
  lassign $stack name x y
  dict set cut_keys [stack_key $x $y] $name
}
set removed_rails 0
set removed_stacks 0
set removed_vias_below 0
set edge_band [um 60]
set edge_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isCore] && ([$box xMin] < [$core xMin] + $edge_band || [$box xMax] > [$core xMax] - $edge_band)} {
    lappend edge_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cut_found {}
foreach name $nets {
  set net [$block findNet $name]
  set rails {}
  set stacks {}
  set patches {}
  set wires {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend stacks [list [sbox_rect $sbox] [lindex [via_layers $sbox] 0] $sbox]
      } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [sbox_rect $sbox] $sbox]
      } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
        lappend patches [list [sbox_rect $sbox] $sbox]
      } elseif {[[$sbox getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}} {
        lappend wires [list [sbox_rect $sbox] [[$sbox getTechLayer] getName]]
      }
    }
  }
  set doomed {}
  foreach rail $rails {
    lassign $rail rail_rect rail_box
    set on_rail {}
    set fed 0
    foreach stack $stacks {
      lassign $stack rect bottom
      if {$bottom ne "Metal1" || ![overlaps $rect $rail_rect]} {
        continue
      }
      lassign $rect x0 y0 x1 y1
      set key [stack_key [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {[dict exists $cut_keys $key]} {
        lappend on_rail $key
      } else {
        set fed 1
      }
    }
    if {[llength $on_rail] == 0} {
      continue
    }
    if {!$fed} {
      set cells 0
      foreach cell $edge_cells {
        if {[overlaps $cell $rail_rect]} {
          incr cells
        }
      }
      if {$cells > 0} {
        ring_error "$name rail [box_text $rail_rect] feeds $cells cells and has no stack left"
        continue
      }
      lappend doomed $rail_box
      incr removed_rails
    }
    foreach stack $stacks {
      lassign $stack rect bottom sbox
      lassign $rect x0 y0 x1 y1
      set key [stack_key [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {[lsearch -exact $on_rail $key] < 0} {
        continue
      }
      foreach wire $wires {
        lassign $wire wire_rect wire_layer
        if {[overlaps $wire_rect $rect]} {
          ring_error "$name stack at [box_text $rect] meets a $wire_layer wire [box_text $wire_rect]"
        }
      }
      lappend doomed $sbox
      incr removed_vias_below
      dict set cut_found $key 1
      foreach patch $patches {
        if {[overlaps [lindex $patch 0] $rect]} {
          lappend doomed [lindex $patch 1]
        }
      }
    }
    incr removed_stacks [llength $on_rail]
  }
  foreach sbox [lsort -unique $doomed] {
    odb::dbSBox_destroy $sbox
  }
}
if {[dict size $cut_found] != [llength $cut_stacks] || $removed_stacks != [llength $cut_stacks]} {
  ring_error "[llength $cut_stacks] stacks cut at TopVia1, [dict size $cut_found] found on a rail and $removed_stacks taken out"
}

# No via of either net may stay under a cut TopVia1
foreach name $nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [lindex [via_layers $sbox] 0] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        continue
      }
      set rect [sbox_rect $sbox]
      foreach stack $cut_stacks {
        if {[overlaps $rect [lindex $stack 3]]} {
          ring_error "$name [join [via_layers $sbox] -] via [box_text $rect] stays under a cut TopVia1"
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Supply ports
# ------------------------------------------------------------------------------

# The grid stage made every TopMetal2 shape of the grid a port shape of its
# net. The old copies would short the redrawn sides, so each port that
# holds them is written again from the TopMetal2 shapes as they now stand,
# with its shapes on the bond pads kept.
set die [$block getDieArea]
set pad_edge [um 200]
set inner [list $pad_edge $pad_edge [expr {[$die xMax] - $pad_edge}] [expr {[$die yMax] - $pad_edge}]]
set port_shapes 0
foreach name $nets {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    ring_error "no port $name"
    continue
  }
  set kept {}
  set grid_ports {}
  foreach bpin [$bterm getBPins] {
    set grid 0
    set boxes {}
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getName] eq "TopMetal2" && [inside $rect $inner]} {
        incr grid
      } else {
        lappend boxes [list [$box getTechLayer] $rect]
      }
    }
    if {$grid > 0} {
      lappend grid_ports $bpin
      set kept [concat $kept $boxes]
    }
  }
  if {[llength $grid_ports] != 1} {
    ring_error "$name has [llength $grid_ports] ports with grid shapes, not 1"
    continue
  }
  odb::dbBPin_destroy [lindex $grid_ports 0]
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    lassign $box layer rect
    odb::dbBox_create $bpin $layer {*}$rect
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        odb::dbBox_create $bpin $top2 {*}[sbox_rect $sbox]
        incr port_shapes
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Spacing of the new TopMetal1
# ------------------------------------------------------------------------------

# Bridges and landings against every other TopMetal1 shape of the grid
set new_shapes {}
foreach bridge $bridges {
  lappend new_shapes $bridge
}
set others {}
foreach name $nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set rect [sbox_rect $sbox]
      if {![inside $rect [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]} {
        lappend others [list $name $rect]
      }
    }
  }
}
foreach a $others {
  lassign $a a_net a_rect
  foreach b $others {
    lassign $b b_net b_rect
    if {$a_rect eq $b_rect} {
      continue
    }
    if {$a_net ne $b_net && [overlaps $a_rect $b_rect]} {
      ring_error "TopMetal1 short between $a_net [box_text $a_rect] and $b_net [box_text $b_rect]"
    } elseif {![overlaps $a_rect $b_rect] && [overlaps $a_rect $b_rect $spacing]} {
      lassign $a_rect ax0 ay0 ax1 ay1
      lassign $b_rect bx0 by0 bx1 by1
      if {$ax0 != $bx1 && $bx0 != $ax1 && $ay0 != $by1 && $by0 != $ay1} {
        ring_error "TopMetal1 spacing under 1.64 um between $a_net [box_text $a_rect] and $b_net [box_text $b_rect]"
      }
    }
  }
}

puts "ring: $moved sides moved to TopMetal2, $removed_vias TopVia2 arrays onto the old sides taken out"
puts "ring: $trimmed strap ends cut back from the other net's side, $crossings crossings bridged on TopMetal1"
puts "ring: $pad_runs pad connections of the inner net on TopMetal1"
puts "ring: rail stacks: $landings landed, $on_bridge on a bridge, $cut_off cut at TopVia1"
puts "ring: $removed_stacks stacks cut at TopVia1 taken out whole ($removed_vias_below vias below TopVia1)"
puts "ring: $removed_rails rail pieces without a cell or a feed taken out with their stacks"
puts "ring: supply ports written again with $port_shapes TopMetal2 shapes"

if {$failed > 0} {
  puts "RING-ERROR $failed errors, no DEF written"
  exit 1
}
write_def $::env(RING_DEF_OUT)
