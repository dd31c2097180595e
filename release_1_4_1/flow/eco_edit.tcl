# ==============================================================================
# eco_edit.tcl : status resets tied off and clears gated on spares
# ==============================================================================

read_db $::env(ECO_BASE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc edit_error {message} {
  puts "ECO-ERROR $message"
  incr ::failed
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc group_of {inst} {
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] - group
  return $group
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set registers {}
foreach index {0 1 2 3 4} {
  lappend registers "u_core/status\[$index\]\$_DFF_PN0_" "u_core/obs\[$index\]\$_DFF_PN0_"
}
lappend registers {u_core/bist_done$_DFF_PN0_} {u_core/bist_fail$_DFF_PN0_}
set gated [list "u_core/status\[0\]\$_DFF_PN0_" "u_core/obs\[4\]\$_DFF_PN0_" \
             "u_core/obs\[1\]\$_DFF_PN0_" "u_core/obs\[0\]\$_DFF_PN0_"]

set found [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {$name in $registers} {
    dict set found $name $inst
  }
}
foreach name $registers {
  if {![dict exists $found $name]} {
    edit_error "register $name is not in the design"
  } elseif {[[[dict get $found $name] getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    edit_error "register $name is not a sg13g2_sdfrbpq_1"
  }
}
if {$failed > 0} {
  exit 1
}

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------

# A reset net must lead back to the core reset synchronizer's output
# (ECO_RESET_SOURCE) through buffers alone, since the gate takes it for
# core_rst_n
set reset_source [$block findInst [string map {/ \\/} $::env(ECO_RESET_SOURCE)]]
if {$reset_source eq "NULL"} {
  puts "ECO-ERROR $::env(ECO_RESET_SOURCE) is not in the design"
  exit 1
}

proc reset_path {net} {
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list 0 "[$net getName] has no driver"]
    }
    set inst [$driver getInst]
    if {$inst eq $::reset_source} {
      lappend path [plain [$inst getName]]
      return [list 1 [join [lreverse $path] ">"]]
    }
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return [list 0 "[$net getName] is driven by [plain [$inst getName]] ($master)"]
    }
    lappend path [plain [$inst getName]]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list 0 "buffer [plain [$inst getName]] has no input"]
    }
  }
}

foreach name $registers {
  set reset_net [[[dict get $found $name] findITerm RESET_B] getNet]
  lassign [reset_path $reset_net] good path
  if {$good} {
    puts "reset: [$reset_net getName] of $name: [expr {[llength [split $path >]] - 1}] buffers from [lindex [split $path >] 0]"
  } elseif {$name in $gated} {
    edit_error "reset of $name: $path"
  } else {
    puts "reset: [$reset_net getName] of $name does not lead to the core reset: $path"
  }
}
if {$failed > 0} {
  exit 1
}

# ------------------------------------------------------------------------------
# Spare tie-high cells and gates
# ------------------------------------------------------------------------------

set tie_highs {}
set and_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_*_tiehi_* $name] && $master eq "sg13g2_tiehi"} {
    lappend tie_highs $inst
  } elseif {[string match spare_*_and2_0 $name] && $master eq "sg13g2_and2_1"} {
    lappend and_gates $inst
  }
}
puts "spares: [llength $tie_highs] tie-high cells, [llength $and_gates] two-input AND gates"

# A spare AND is free while its output is open and both inputs sit on the
# group's tie-low nets
proc gate_free {inst} {
  if {[[$inst findITerm X] getNet] ne "NULL"} {
    return 0
  }
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match [group_of $inst]_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set placement {}
foreach inst [$block getInsts] {
  lappend placement "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

# Spare cells and their tie nets are dont_touch; that is lifted around the
# one change and set again, so nothing else about them can be edited
set cleared [dict create]
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set restore {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend restore $object
      dict set ::cleared [$object getName] 1
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $restore {
    $object setDoNotTouch 1
  }
}

set lost [dict create]
set gained [dict create]
set created {}
proc note_move {iterm old new} {
  if {$old ne "NULL"} {
    dict lappend ::lost [$old getName] [$iterm getName]
  }
  if {$new ne "NULL"} {
    dict lappend ::gained [$new getName] [$iterm getName]
  }
}

set rows {}
proc add_row {register iterm old new cell um} {
  lappend ::rows [list $register [[$iterm getMTerm] getName] $old $new [plain [$cell getName]] $um]
}

# Registers that close the reset's timing through a gate go first, so that
# each takes the AND nearest to it
set order $gated
foreach name $registers {
  if {$name ni $gated} {
    lappend order $name
  }
}
set added [dict create]
set used_gates {}
foreach name $order {
  set register [dict get $found $name]
  set reset [$register findITerm RESET_B]
  set old_reset [$reset getNet]

  # Tie-high: nearest with room, counting the loads given out so far
  set best ""
  foreach tie $tie_highs {
    set net [[$tie findITerm L_HI] getNet]
    set taken [expr {$net eq "NULL" ? 0 : [loads $net]}]
    if {$taken >= 8} {
      continue
    }
    set d [distance $register $tie]
    if {$best eq "" || $d < $best_distance} {
      set best $tie
      set best_distance $d
    }
  }
  if {$best eq ""} {
    edit_error "no spare tie-high cell with room for $name"
    continue
  }
  set output [$best findITerm L_HI]
  set high [$output getNet]
  if {$high eq "NULL"} {
    set high [odb::dbNet_create $block "[group_of $best]_high"]
    reconnect $output $high
    lappend created [$high getName]
    lappend rows [list $name L_HI - [$high getName] [plain [$best getName]] [expr {$best_distance / double($dbu)}]]
  }
  reconnect $reset $high
  note_move $reset $old_reset $high
  add_row $name $reset [$old_reset getName] [$high getName] $best [expr {$best_distance / double($dbu)}]

  if {$name ni $gated} {
    continue
  }

  # Gate: nearest free AND takes the old data and the core reset
  set best ""
  foreach gate $and_gates {
    if {$gate in $used_gates || ![gate_free $gate]} {
      continue
    }
    set d [distance $register $gate]
    if {$best eq "" || $d < $best_distance} {
      set best $gate
      set best_distance $d
    }
  }
  if {$best eq ""} {
    edit_error "no free spare AND for $name"
    continue
  }
  lappend used_gates $best
  set um [expr {$best_distance / double($dbu)}]
  set data [$register findITerm D]
  set old_data [$data getNet]
  set gate_net [odb::dbNet_create $block "[group_of $best]_and"]
  lappend created [$gate_net getName]
  foreach {pin net} [list A $old_data B $old_reset] {
    set iterm [$best findITerm $pin]
    set low [$iterm getNet]
    reconnect $iterm $net
    note_move $iterm $low $net
    add_row $name $iterm [$low getName] [$net getName] $best $um
  }
  set output [$best findITerm X]
  reconnect $output $gate_net
  add_row $name $output - [$gate_net getName] $best $um
  reconnect $data $gate_net
  note_move $data $old_data $gate_net
  add_row $name $data [$old_data getName] [$gate_net getName] $best $um
}
if {$failed > 0} {
  puts "ECO-ERROR $failed errors, nothing written"
  exit 1
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set now {}
foreach inst [$block getInsts] {
  lappend now "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
if {$now ne $placement} {
  edit_error "a cell was added, removed, moved or resized"
}

foreach name $registers {
  set register [dict get $found $name]
  set reset_net [[$register findITerm RESET_B] getNet]
  if {![string match spare_*_high [$reset_net getName]]} {
    edit_error "$name RESET_B is on [$reset_net getName]"
  }
  if {[loads $reset_net] > 8} {
    edit_error "[$reset_net getName] drives [loads $reset_net] loads"
  }
}
foreach name $gated {
  set register [dict get $found $name]
  set gate_net [[$register findITerm D] getNet]
  set driver ""
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_and2_1"} {
    edit_error "$name D is not driven by a spare AND"
    continue
  }
  lassign [reset_path [[$driver findITerm B] getNet]] good path
  if {!$good} {
    edit_error "$name gate input B: $path"
  }
}

# ------------------------------------------------------------------------------
# Net lists
# ------------------------------------------------------------------------------

# New nets are routed, nets that only lost pins are pruned, and nets that
# lost pins and gained others keep their wiring and are extended
set route_nets $created
set extend_nets {}
set prune_nets {}
foreach name [dict keys $lost] {
  if {$name in $created} {
    continue
  }
  if {[dict exists $gained $name]} {
    lappend extend_nets $name
  } else {
    lappend prune_nets $name
  }
}
# A net that only gained pins is a spare tie-high net of a group, which runs
# inside its group; it is routed anew, and the splice holds it to Metal1 to
# Metal4 like every touched net
foreach name [dict keys $gained] {
  if {$name ni $created && $name ni $extend_nets} {
    if {![string match spare_*_high $name]} {
      edit_error "$name gained pins and lost none"
    } else {
      lappend route_nets $name
    }
  }
}

foreach {variable names} [list HELD_ROUTE_NETS $route_nets HELD_PRUNE_NETS $prune_nets \
                            HELD_EXTEND_NETS $extend_nets] {
  set stream [open $::env($variable) w]
  puts $stream [join $names \n]
  close $stream
}
puts "nets: [llength $route_nets] to route, [llength $prune_nets] to prune, [llength $extend_nets] to extend"
puts "dont_touch lifted for the change on [dict size $cleared] spare cells and nets"

set table [open $::env(ECO_TABLE) w]
puts $table [format "%-28s %-8s %-20s %-18s %-20s %7s" register pin old_net new_net cell_used um]
foreach row $rows {
  lassign $row register pin old new cell um
  puts $table [format "%-28s %-8s %-20s %-18s %-20s %7.1f" $register $pin $old $new $cell $um]
}
close $table

if {$failed > 0} {
  puts "ECO-ERROR $failed errors, no DEF written"
  exit 1
}
write_def $::env(HELD_DEF_IN)
puts "edit: wrote $::env(HELD_DEF_IN)"
