# ==============================================================================
# eco_edit.tcl : BIST phase end waits for idle lanes, on spares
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_of {inst} {
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] - group
  return $group
}

proc sequential {inst} {
  return [regexp {^sg13g2_(sdf|df|dl)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Nets of the phase end
# ------------------------------------------------------------------------------

# Registers whose outputs reach a net through logic alone, by name without
# the mapped cell's suffix
proc support {net} {
  set registers {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend registers "undriven [$net getName]"
      continue
    }
    set inst [$driver getInst]
    if {[sequential $inst]} {
      regsub {\$_.*$} [plain [$inst getName]] {} name
      lappend registers $name
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

set lane0 u_core/g_lane\[0\].u_lane
set lane1 u_core/g_lane\[1\].u_lane
set pipeline {a_valid b_valid c_valid s_valid issue_valid tag_valid[0] tag_valid[1] tag_valid[2]}
set state {u_solve/state[0] u_solve/state[1] u_solve/state[2]}

proc in_lane {lane names} {
  return [lmap name $names {string cat $lane / $name}]
}

# Each net that the edit reads, with the registers it must depend on
set expected [dict create]
dict set expected phase_end $::env(ECO_PHASE_END)
dict set expected lane0_solve $::env(ECO_LANE0_SOLVE)
dict set expected lane0_rest $::env(ECO_LANE0_REST)
dict set expected lane1_rest $::env(ECO_LANE1_REST)
dict set expected lane1_pipeline $::env(ECO_LANE1_PIPELINE)

set depends [dict create]
dict set depends phase_end [concat u_core/u_mbist/bist_active u_core/u_seq/ph_bist \
  [in_lane $lane0 [concat $pipeline u_solve/det_valid]] [in_lane $lane1 [concat $pipeline u_solve/det_valid]]]
dict set depends lane0_solve [in_lane $lane0 $state]
dict set depends lane0_rest [concat u_core/u_seq/detecting u_core/u_seq/slot_valid\[0\] \
  [in_lane $lane0 {beam_done solve_start u_solve/det_valid}]]
dict set depends lane1_rest [concat u_core/u_seq/detecting u_core/u_seq/slot_valid\[1\] \
  [in_lane $lane1 {beam_done solve_start u_solve/det_valid}]]
dict set depends lane1_pipeline [in_lane $lane1 [concat $pipeline $state]]

set nets [dict create]
dict for {role name} $expected {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    edit_error "net $name ($role) is not in the design"
    continue
  }
  set have [support $net]
  set want [lsort -unique [dict get $depends $role]]
  if {$have ne $want} {
    edit_error "net $name ($role) depends on {$have}, not {$want}"
    continue
  }
  dict set nets $role $net
  puts "net: $role is $name, [llength $have] registers"
}
if {$failed > 0} {
  exit 1
}

# The phase end must feed the next state of ph_bist and ph_idle alone
set phase_loads {}
foreach iterm [[dict get $nets phase_end] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend phase_loads $iterm
  }
}
set reached {}
set queue $phase_loads
while {[llength $queue] > 0} {
  set iterm [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$iterm getInst]
  if {[sequential $inst]} {
    lappend reached "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    continue
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      foreach load [[$other getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
    }
  }
}
set reached [lsort -unique $reached]
set phase_registers [list {u_core/u_seq/ph_bist$_SDFFE_PP0P_/D} {u_core/u_seq/ph_idle$_SDFFE_PP1P_/D}]
if {$reached ne $phase_registers} {
  edit_error "phase end reaches {$reached}, not the D pins of ph_bist and ph_idle alone"
  exit 1
}

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

# A spare gate is free while its output is open and its inputs sit on the
# group's tie-low nets
proc gate_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match [group_of $inst]_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set kinds {nand2 nor2 or2 and2}
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach kind $kinds {
    if {[string match spare_*_${kind}_* $name] && [[$inst getMaster] getName] eq "sg13g2_${kind}_1" \
        && [gate_free $inst]} {
      dict lappend spares $kind $inst
    }
  }
}
puts "spares: [join [lmap kind $kinds {string cat [llength [dict get $spares $kind]] " free " [string toupper $kind]}] {, }]"

set placement {}
foreach inst [$block getInsts] {
  lappend placement "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}

# Nearest free gate of a kind to the middle of the cells that it joins
set used {}
proc nearest {kind cells} {
  set x 0
  set y 0
  foreach cell $cells {
    lassign [centre $cell] cx cy
    set x [expr {$x + $cx / double([llength $cells])}]
    set y [expr {$y + $cy / double([llength $cells])}]
  }
  set best ""
  foreach gate [dict get $::spares $kind] {
    if {$gate in $::used} {
      continue
    }
    lassign [centre $gate] gx gy
    set d [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $gate
      set best_distance $d
    }
  }
  if {$best eq ""} {
    edit_error "no free spare $kind"
    exit 1
  }
  lappend ::used $best
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

# Spare cells and their tie nets are dont_touch; that is lifted around the
# one change and set again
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
set rows {}
proc move {iterm net gate um} {
  set old [$iterm getNet]
  reconnect $iterm $net
  if {$old ne "NULL"} {
    dict lappend ::lost [$old getName] [$iterm getName]
  }
  dict lappend ::gained [$net getName] [$iterm getName]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::rows [list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $old_name \
                    [$net getName] [plain [$gate getName]] $um]
}

# GATE joins the nets of INPUTS, near the cells of NEAR, onto a new net
proc add_gate {kind output_name inputs near} {
  lassign [nearest $kind $near] gate um
  set net [odb::dbNet_create $::block $output_name]
  lappend ::created $output_name
  foreach pin {A B} input $inputs {
    move [$gate findITerm $pin] $input $gate $um
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      move $iterm $net $gate $um
    }
  }
  return [list $net $gate $um]
}

proc cells_of {nets} {
  set cells {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend cells [$driver getInst]
    }
  }
  return $cells
}

set phase_end [dict get $nets phase_end]
set phase_cells [lmap iterm $phase_loads {$iterm getInst}]

# Each lane's work beyond what the phase end holds, at the lane. Lane 0's
# nets are high-active and lane 1's low-active. An OR and a NAND drive the
# long wires to the sequencer, where a NOR2's series pull-up would be too
# slow.
set inputs [list [dict get $nets lane0_solve] [dict get $nets lane0_rest]]
lassign [add_gate or2 bist_end_lane0_active $inputs [cells_of $inputs]] lane0_active
set inputs [list [dict get $nets lane1_rest] [dict get $nets lane1_pipeline]]
lassign [add_gate nand2 bist_end_lane1_active $inputs [cells_of $inputs]] lane1_active

# Phase end with both lanes idle, at the phase registers
lassign [add_gate nor2 bist_end_idle [list $lane0_active $lane1_active] $phase_cells] idle
lassign [add_gate and2 bist_end [list $phase_end $idle] $phase_cells] bist_end gate um

foreach iterm $phase_loads {
  move $iterm $bist_end $gate $um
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

set want [lsort -unique [concat [dict get $depends phase_end] [dict get $depends lane0_solve] \
  [dict get $depends lane0_rest] [dict get $depends lane1_rest] [dict get $depends lane1_pipeline]]]
set have [support $bist_end]
if {$have ne $want} {
  edit_error "new phase end depends on {$have}, not {$want}"
}
foreach iterm $phase_loads {
  if {[$iterm getNet] ne $bist_end} {
    edit_error "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is not on the new phase end"
  }
}

# ------------------------------------------------------------------------------
# Net lists
# ------------------------------------------------------------------------------

# New nets are routed, nets that only lost pins are pruned, and nets that
# gained pins keep their wiring and are extended
set route_nets $created
set extend_nets {}
set prune_nets {}
foreach name [lsort -unique [concat [dict keys $lost] [dict keys $gained]]] {
  if {$name in $created} {
    continue
  }
  if {[dict exists $gained $name]} {
    lappend extend_nets $name
  } elseif {[string match spare_*_low_* $name]} {
    lappend prune_nets $name
  } else {
    edit_error "$name lost pins and gained none"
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
puts $table [format "%-36s %-4s %-22s %-22s %-20s %7s" cell pin old_net new_net gate um]
foreach row $rows {
  lassign $row cell pin old new gate um
  puts $table [format "%-36s %-4s %-22s %-22s %-20s %7.1f" $cell $pin $old $new $gate $um]
}
close $table

if {$failed > 0} {
  puts "ECO-ERROR $failed errors, no DEF written"
  exit 1
}
write_def $::env(HELD_DEF_IN)
puts "edit: wrote $::env(HELD_DEF_IN)"
