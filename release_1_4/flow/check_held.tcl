# ==============================================================================
# check_held.tcl : pins and floating wire of spliced nets
# ==============================================================================

source [file join [file dirname [info script]] held_wires.tcl]

read_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]
set held_layers [held_layer_names]
set failed 0

proc check_error {message} {
  puts "CHECK-ERROR $message"
  incr ::failed
}

proc microns {box} {
  return [lmap value $box {format %.3f [expr {$value / double($::dbu)}]}]
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

set routed [read_net_list $::env(HELD_ROUTE_NETS)]
set extended {}
if {[info exists ::env(HELD_EXTEND_NETS)]} {
  set extended [read_net_list $::env(HELD_EXTEND_NETS)]
}
set touched $routed
foreach name [concat [read_net_list $::env(HELD_PRUNE_NETS)] $extended] {
  if {[lsearch -exact $touched $name] < 0} {
    lappend touched $name
  }
}
if {[llength $touched] == 0} {
  check_error "no nets to check"
}

set usage [dict create]
set stubs 0
foreach name $touched {
  set net [find_net_named $name]
  if {$net eq "NULL"} {
    check_error "$name is not in the design"
    continue
  }
  set items [wire_items $net]
  set edges [wire_graph $items]
  set pins [pin_shapes $net]
  set pin_names [lsort -unique [lmap pin $pins {lindex $pin 5}]]
  set terminals [pin_nodes $items $edges $pins]
  lassign [edge_groups $edges] groups parents

  # Pins reached by each group of the wiring
  set reached [dict create]
  set floating {}
  dict for {root members} $groups {
    set names {}
    set layers {}
    set box {}
    foreach position $members {
      set edge [lindex $edges $position]
      foreach node [lrange $edge 2 3] {
        if {[dict exists $terminals $node]} {
          lappend names {*}[dict get $terminals $node]
        }
      }
      set layer [item_layer_name [lindex $items [lindex $edge 1]]]
      if {[lsearch -exact $layers $layer] < 0} {
        lappend layers $layer
      }
      lassign [lrange $edge 4 7] ax ay bx by
      if {$box eq ""} {
        set box [list $ax $ay $ax $ay]
      }
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $ax, $bx)}] [expr {min($y1, $ay, $by)}] \
                 [expr {max($x2, $ax, $bx)}] [expr {max($y2, $ay, $by)}]]
    }
    if {[llength $names] > 0} {
      dict set reached $root [lsort -unique $names]
    } else {
      lappend floating [list [lsort $layers] $box]
    }
  }

  # Every pin on one group of wiring; a net left with one pin needs none
  if {[llength $pin_names] > 1} {
    if {[dict size $reached] != 1} {
      check_error "$name: its pins lie on [dict size $reached] separate groups of wiring"
    }
    set on_wire [lsort -unique [concat {*}[dict values $reached]]]
    foreach pin $pin_names {
      if {[lsearch -exact $on_wire $pin] < 0} {
        check_error "$name: pin $pin is not reached by the wiring"
      }
    }
  }

  foreach group $floating {
    lassign $group layers box
    set others {}
    set held 0
    foreach layer $layers {
      if {$layer in $held_layers} {
        set held 1
      } elseif {$layer ne "Metal4"} {
        lappend others $layer
      }
    }
    if {[llength $others] == 0 && $held} {
      incr stubs
      puts "check: $name keeps a floating held stub on [join $layers {, }] at [microns $box] um"
    } else {
      check_error "$name: floating wire on [join $layers {, }] at [microns $box] um"
    }
  }

  # No wiring may lie on a pin of another net
  foreach pin [foreign_pins $net $items] {
    lassign $pin pin_name layer x y
    check_error "$name: wiring shorts pin $pin_name on $layer at [microns [list $x $y]] um"
  }

  if {[lsearch -exact $routed $name] >= 0} {
    foreach item $items {
      set layer [item_layer_name $item]
      dict incr usage "$layer shapes"
      if {[lindex $item 0] eq "segment"} {
        lassign [lrange $item 4 9] x1 y1 e1 x2 y2 e2
        dict incr usage "$layer length" [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
      if {$layer in $held_layers} {
        check_error "$name: new wiring on held layer $layer"
      }
    }
  }
  puts [format "check: %-24s %3d pins %4d items %2d groups with pins %2d floating" \
    $name [llength $pin_names] [llength $items] [dict size $reached] [llength $floating]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "check: layers of the routed nets"
puts [format "  %-10s %8s %12s" layer shapes "length um"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $usage "$name shapes"]} {
    set length [expr {[dict exists $usage "$name length"] ? [dict get $usage "$name length"] / double($dbu) : 0}]
    puts [format "  %-10s %8d %12.3f" $name [dict get $usage "$name shapes"] $length]
  }
}
puts "check: $stubs floating held stubs"
if {$failed > 0} {
  puts "check: FAIL, $failed errors"
  exit 1
}
puts "check: PASS, [llength $touched] nets"
