# ==============================================================================
# tie_reset_trial.tcl : trial edit, status resets to nearby tie-high nets
# ==============================================================================

foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(TRIAL_DEF_IN)

set block [ord::get_db_block]
set failed 0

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

# ------------------------------------------------------------------------------
# Registers and tie cells
# ------------------------------------------------------------------------------

set wanted {}
foreach index {0 1 2 3 4} {
  lappend wanted "u_core/status\[$index\]\$_DFF_PN0_" "u_core/obs\[$index\]\$_DFF_PN0_"
}
lappend wanted {u_core/bist_done$_DFF_PN0_} {u_core/bist_fail$_DFF_PN0_}

set registers {}
set ties {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[lsearch -exact $wanted $name] >= 0} {
    dict set registers $name $inst
  } elseif {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    set output [$inst findITerm L_HI]
    if {[$output getNet] ne "NULL"} {
      lappend ties $inst
    }
  }
}
foreach name $wanted {
  if {![dict exists $registers $name]} {
    puts "TRIAL-ERROR register $name is not in the design"
    incr failed
  }
}
puts "trial: [dict size $registers] registers, [llength $ties] tie-high cells with a net"

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

# Loads taken by earlier moves count against the limit of 8, so that two
# registers near one tie cell do not overload it
set added [dict create]
set route_nets {}
set prune_nets {}
set table [open $::env(TRIAL_TABLE) w]
puts $table [format "%-32s %-22s %-20s %-12s %8s %6s" register old_net tie_cell new_net um loads]
foreach name $wanted {
  if {![dict exists $registers $name]} {
    continue
  }
  set inst [dict get $registers $name]
  set reset [$inst findITerm RESET_B]
  set old_net [$reset getNet]
  if {$old_net eq "NULL"} {
    puts "TRIAL-ERROR $name RESET_B has no net"
    incr failed
    continue
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach tie $ties {
    set net [[$tie findITerm L_HI] getNet]
    set taken [expr {[loads $net] + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0)}]
    if {$taken >= 8} {
      continue
    }
    lassign [centre $tie] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "TRIAL-ERROR no tie-high cell with room for $name"
    incr failed
    continue
  }
  set new_net [[$best findITerm L_HI] getNet]
  $reset disconnect
  $reset connect $new_net
  dict incr added [$new_net getName]
  if {[lsearch -exact $route_nets [$new_net getName]] < 0} {
    lappend route_nets [$new_net getName]
  }
  if {[lsearch -exact $prune_nets [$old_net getName]] < 0} {
    lappend prune_nets [$old_net getName]
  }
  puts $table [format "%-32s %-22s %-20s %-12s %8.1f %6d" $name [$old_net getName] [$best getName] \
    [$new_net getName] [expr {$best_distance / 1000.0}] [loads $new_net]]
}
close $table

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

foreach {variable names} [list HELD_ROUTE_NETS $route_nets HELD_PRUNE_NETS $prune_nets] {
  set stream [open $::env($variable) w]
  puts $stream [join $names \n]
  close $stream
}
puts "trial: [llength $route_nets] nets to route, [llength $prune_nets] nets to prune"

if {$failed > 0} {
  puts "TRIAL-ERROR $failed registers not moved"
  exit 1
}
write_def $::env(HELD_DEF_IN)
