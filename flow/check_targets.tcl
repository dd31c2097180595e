# ==============================================================================
# check_targets.tcl : placed or routed layout held to the floorplan targets
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [result_path 7_place.def]}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : [result_path 2_floorplan.def]}]
set spec [expr {[info exists ::env(CHECK_SPEC)] ? $::env(CHECK_SPEC) : "doc/spec.rst"}]
# On the routed layout the trunk sites hold the clock trunk
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
foreach file [list $placed_def $floorplan_def $spec] {
  if {![file exists $file]} {
    puts "CHECK-ERROR cannot run: $file is missing"
    exit 2
  }
}

set misses 0
set checks 0
proc miss {check message} {
  puts "MISS $check: $message"
  incr ::misses
}
proc passed {check message} {
  puts "ok   $check: $message"
}

read_views
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [plan_geometry]

proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Boxes that only touch do not overlap
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set e 0.001
  return [expr {$ax0 < $bx1 - $e && $bx0 < $ax1 - $e && $ay0 < $by1 - $e && $by0 < $ay1 - $e}]
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

# Read from the floorplan DEF's component list, as one design is loaded
incr checks
set stream [open $floorplan_def]
set area 0.0
set counted 0
set in_components 0
while {[gets $stream line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      puts "CHECK-ERROR cannot run: master $master_name of $floorplan_def is in no LEF"
      exit 2
    }
    if {[$master isCore] || [$master getType] eq "BLOCK"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
      incr counted
    }
  }
}
close $stream
lassign [dict get $plan core] x0 y0 x1 y1
set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
set low [expr {$::env(TARGET_UTILIZATION) - $::env(UTILIZATION_MARGIN)}]
set high [expr {$::env(TARGET_UTILIZATION) + $::env(UTILIZATION_MARGIN)}]
if {$counted == 0} {
  miss utilization "no cells or macros in $floorplan_def"
} elseif {$utilization < $low || $utilization > $high} {
  miss utilization [format "%.1f%% at the floorplan, outside %.0f%% to %.0f%%" $utilization $low $high]
} else {
  passed utilization [format "%.1f%% at the floorplan (%d cells and macros)" $utilization $counted]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

incr checks
set keepouts [list "west band" [dict get $plan west_band] "east band" [dict get $plan east_band_box]]
if {!$routed} {
  foreach site [clock_sites $plan] {
    lappend keepouts "clock trunk site" $site
  }
}
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [microns [$inst getBBox]] mx0 my0 mx1 my1
    lappend keepouts "halo of [plain_name $inst]" \
      [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [microns [$inst getBBox]]
  foreach {name keepout} $keepouts {
    if {[overlaps $box $keepout]} {
      if {$intruders < 10} {
        miss keepout "[plain_name $inst] at [format {%.1f %.1f} {*}[lrange $box 0 1]] lies in the $name"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 10} {
  miss keepout "$intruders cells in all lie in bands, halos or trunk sites"
} elseif {$intruders == 0} {
  passed keepout "no cell in the bands, [expr {[llength $keepouts] / 2}] halos and trunk sites"
}

# ------------------------------------------------------------------------------
# Pad order
# ------------------------------------------------------------------------------

# Expected order from the pinout table of the specification: a signal pad is
# u_pad_ and the port, a bus bit as _N; supply pads are named in parentheses.
proc pad_names {text} {
  set names {}
  foreach item [split [regsub -all {\s+} $text " "] ","] {
    set item [string trim $item]
    if {[regexp {\((u_pad_\w+)\)} $item -> name]} {
      lappend names $name
    } elseif {[regexp {^(\w+)\[(\d+)\]\s*\.\.\s*\w+\[(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names u_pad_${bus}_$bit
      }
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $item -> bus bit]} {
      lappend names u_pad_${bus}_$bit
    } elseif {[regexp {^\w+$} $item]} {
      lappend names u_pad_$item
    } elseif {$item ne ""} {
      error "unread pad entry '$item'"
    }
  }
  return $names
}

incr checks
set stream [open $spec]
set text [read $stream]
close $stream
set lines [split $text "\n"]
set first [lsearch -exact $lines "14 Pads"]
if {$first < 0} {
  puts "CHECK-ERROR cannot run: no section 14 Pads in $spec"
  exit 2
}
set section {}
foreach line [lrange $lines [expr {$first + 2}] end] {
  if {[regexp {^[0-9]+ [A-Z]} $line]} {
    break
  }
  lappend section $line
}
set expected {}
set side ""
foreach line $section {
  if {[regexp {^(North|East|South|West)\s+(.*)$} $line -> side rest]} {
    dict set expected $side $rest
  } elseif {$side ne "" && [regexp {^\s{6,}(\S.*)$} $line -> rest]} {
    dict append expected $side " $rest"
  } elseif {[regexp {^=} $line]} {
    set side ""
  }
}
if {[dict size $expected] != 4} {
  puts "CHECK-ERROR cannot run: the pinout table of $spec gives [dict size $expected] sides"
  exit 2
}

set row [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_DEPTH)}]
set die $::env(DIE_SIZE)
set found {North {} East {} South {} West {}}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
    continue
  }
  lassign [microns [$inst getBBox]] px0 py0 px1 py1
  if {$py0 >= $die - $row - 1} {
    dict lappend found North [list [plain_name $inst] $px0 $px1]
  } elseif {$py1 <= $row + 1} {
    dict lappend found South [list [plain_name $inst] $px0 $px1]
  } elseif {$px0 >= $die - $row - 1} {
    dict lappend found East [list [plain_name $inst] [expr {-$py1}] [expr {-$py0}]]
  } elseif {$px1 <= $row + 1} {
    dict lappend found West [list [plain_name $inst] [expr {-$py1}] [expr {-$py0}]]
  } else {
    miss pads "[plain_name $inst] lies in no pad row"
  }
}
set wrong 0
foreach side {North East South West} {
  set want [pad_names [dict get $expected $side]]
  set pads [lsort -real -index 1 [dict get $found $side]]
  set have [lmap pad $pads {lindex $pad 0}]
  if {$have ne $want} {
    for {set index 0} {$index < max([llength $want], [llength $have])} {incr index} {
      if {[lindex $want $index] ne [lindex $have $index]} {
        break
      }
    }
    miss pads "$side side, position [expr {$index + 1}]: [lindex $have $index] where the specification has [lindex $want $index]"
    incr wrong
  }
  for {set index 1} {$index < [llength $pads]} {incr index} {
    if {[lindex $pads $index 1] - [lindex $pads [expr {$index - 1}] 2] < 1.0} {
      miss pads "$side side: [lindex $pads [expr {$index - 1}] 0] and [lindex $pads $index 0] abut with no filler"
      incr wrong
    }
  }
}
if {$wrong == 0} {
  passed pads "96 pads in the specification's order, a filler between every two"
}

# ------------------------------------------------------------------------------
# Macro orientations
# ------------------------------------------------------------------------------

# Pod p holds banks 3p to 3p + 2: upper flat R0, lower flat MX, turned R90 in
# the west pods and R270 in the east ones. Pods 0 and 2 are north, 0 and 1
# west.
incr checks
set centre [expr {$die / 2.0}]
set wrong 0
set banks 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set orient [$inst getOrient]
  lassign [microns [$inst getBBox]] mx0 my0 mx1 my1
  set mx [expr {($mx0 + $mx1) / 2}]
  set my [expr {($my0 + $my1) / 2}]
  if {[regexp [unbrace $::env(HIST_PATTERN)] $name -> bank]} {
    incr banks
    set pod [expr {$bank / 3}]
    set west [expr {$pod < 2}]
    set north [expr {$pod % 2 == 0}]
    set want [lindex [list R0 MX [expr {$west ? "R90" : "R270"}]] [expr {$bank % 3}]]
    if {$orient ne $want} {
      miss macros "$name of pod $pod is $orient, not $want"
      incr wrong
    }
    if {($mx < $centre) != $west || ($my > $centre) != $north} {
      miss macros "$name lies outside the quarter of pod $pod"
      incr wrong
    }
  } elseif {[regexp [unbrace $::env(WIN_TBL_PATTERN)] $name]} {
    if {$orient ne "R0" || $my0 < [dict get $plan north_band_y]} {
      miss macros "$name is $orient at y $my0, not R0 in the north band"
      incr wrong
    }
  } elseif {[regexp [unbrace $::env(DET_BUF_PATTERN)] $name]} {
    if {$orient ne "MX" || $my1 > [dict get $plan south_band_y]} {
      miss macros "$name is $orient at y $my1, not MX in the south band"
      incr wrong
    }
  }
}
if {$banks != 12} {
  miss macros "$banks history banks found, not 12"
} elseif {$wrong == 0} {
  passed macros "12 banks in their pods, turned R90 west and R270 east, tables R0 north and MX south"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is followed from its scan-in pad through scan inputs, lock-up
# latches and the buffers of repair to the output mux of its scan-out pad
incr checks
set lengths {}
set pads [env_list SCAN_IN_PADS]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set pad [$block findInst [lindex $pads $chain]]
  if {$pad eq "NULL"} {
    miss chains "scan-in pad [lindex $pads $chain] not found"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set count 0
  set last ""
  set end ""
  set seen {}
  while {$net ne "NULL" && $end eq ""} {
    set next "NULL"
    foreach item [lindex [buffer_cone $net] 1] {
      set iterm [lindex $item 0]
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "A1" && [regexp [format [unbrace $::env(SCAN_OUT_PATTERN)] $chain] [plain_name $inst]]} {
        set end [plain_name $inst]
        break
      }
      if {($pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)))
          && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        if {$pin eq "SCD"} {
          incr count
          set last $inst
        }
        set next [[$inst findITerm Q] getNet]
        break
      }
    }
    set net $next
  }
  if {$end eq ""} {
    miss chains "chain $chain from [lindex $pads $chain] ends after $count flops, not at its output mux"
  } else {
    foreach pattern [env_list SCAN_SYNC_FIRST] {
      if {[regexp [unbrace $pattern] [plain_name $last]]} {
        miss chains "chain $chain ends on the synchronizer stage [plain_name $last]"
      }
    }
  }
  lappend lengths $count
}
if {[llength $lengths] == $::env(SCAN_CHAINS)} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1 || [tcl::mathfunc::min {*}$lengths] == 0} {
    miss chains "lengths $lengths differ by $spread"
  } else {
    passed chains "$::env(SCAN_CHAINS) chains of $lengths flops"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

incr checks
set wrong 0
if {$::env(MIN_ROUTING_LAYER) ne "Metal1" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  miss layers "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal1 to Metal5"
  incr wrong
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    miss layers "$name has no tracks"
    incr wrong
    continue
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x_step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set y_step [expr {[lindex $ys 1] - [lindex $ys 0]}]
  if {abs($x_step / double($dbu) - $::env(TRACK_PITCH_X)) > 1e-6 || abs($y_step / double($dbu) - $::env(TRACK_PITCH_Y)) > 1e-6} {
    miss layers [format "%s tracks at %.3f x %.3f um, not %s x %s" $name \
      [expr {$x_step / double($dbu)}] [expr {$y_step / double($dbu)}] $::env(TRACK_PITCH_X) $::env(TRACK_PITCH_Y)]
    incr wrong
  }
}
# Every wire and via of a signal net, read from the DEF's NETS section,
# since the database gives no shapes here. Pins, the pad cells' own among
# them, are no wiring. A via counts on its top layer.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set via_top [dict create]
foreach via [[ord::get_db_tech] getVias] {
  dict set via_top [$via getName] [[$via getTopLayer] getName]
}
foreach via [$block getVias] {
  dict set via_top [$via getName] [[$via getTopLayer] getName]
}
set wired 0
set stream [open $placed_def]
set in_nets 0
set net_name ""
set net_layers {}
proc close_net {} {
  global net_name net_layers signal_layers wrong wired
  if {$net_name eq ""} {
    return
  }
  if {[llength $net_layers] > 0} {
    incr wired
  }
  foreach layer_name [lsort -unique $net_layers] {
    if {[lsearch -exact $signal_layers $layer_name] < 0} {
      miss layers "signal net $net_name has wires or vias on $layer_name"
      incr wrong
    }
  }
  set net_name ""
  set net_layers {}
}
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS\s} $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    close_net
    break
  }
  set tokens [regexp -all -inline {\S+} $line]
  if {[lindex $tokens 0] eq "-"} {
    close_net
    set net_name [lindex $tokens 1]
  }
  set layer_next 0
  foreach token $tokens {
    if {$layer_next} {
      lappend net_layers $token
      set layer_next 0
    } elseif {$token in {ROUTED NEW FIXED COVER NOSHIELD}} {
      set layer_next 1
    } elseif {[dict exists $via_top $token]} {
      lappend net_layers [dict get $via_top $token]
    }
  }
}
close $stream
if {!$in_nets} {
  miss layers "no NETS section in $placed_def"
  incr wrong
}
if {$routed && $wired == 0} {
  miss layers "no signal net of $placed_def has wires"
  incr wrong
}
if {$wrong == 0} {
  passed layers "signals on Metal1 to Metal5 ($wired routed nets), tracks at $::env(TRACK_PITCH_X) x $::env(TRACK_PITCH_Y) um"
}

# ------------------------------------------------------------------------------
# Core ring
# ------------------------------------------------------------------------------

# Each supply net has one side along each core edge, outside the core and
# on TopMetal2 alone. A side is a wire of the net outside the core that
# runs along at least nine tenths of the edge. Releases up to 1.4.1 have
# their east and west sides on TopMetal1 and are checked without it.
if {$routed && [info exists ::env(CHECK_RING)] && $::env(CHECK_RING)} {
  incr checks
  set ring_wrong 0
  lassign [dict get $plan core] cx0 cy0 cx1 cy1
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      miss ring "no net $net_name"
      incr ring_wrong
      continue
    }
    set sides {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        lassign [microns $sbox] x0 y0 x1 y1
        if {$x1 <= $cx0 && $y1 - $y0 >= 0.9 * ($cy1 - $cy0)} {
          set side west
        } elseif {$x0 >= $cx1 && $y1 - $y0 >= 0.9 * ($cy1 - $cy0)} {
          set side east
        } elseif {$y1 <= $cy0 && $x1 - $x0 >= 0.9 * ($cx1 - $cx0)} {
          set side south
        } elseif {$y0 >= $cy1 && $x1 - $x0 >= 0.9 * ($cx1 - $cx0)} {
          set side north
        } else {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        dict lappend sides $side $layer
        if {$layer ne "TopMetal2"} {
          miss ring [format "%s %s side on %s at (%.2f %.2f) (%.2f %.2f)" $net_name $side $layer $x0 $y0 $x1 $y1]
          incr ring_wrong
        }
      }
    }
    foreach side {west east south north} {
      if {![dict exists $sides $side]} {
        miss ring "$net_name has no $side side"
        incr ring_wrong
      }
    }
  }
  if {$ring_wrong == 0} {
    passed ring "VDD and VSS rings on TopMetal2 on all four sides"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "targets: $checks checks, $misses misses in $placed_def"
exit [expr {$misses > 0 ? 1 : 0}]
