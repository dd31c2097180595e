# ==============================================================================
# check_clock.tcl : core clock insertion, skew and clock slew at one corner
# ==============================================================================

proc cannot_run {message} {
  puts "CHECK-ERROR cannot run: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  cannot_run "$name is not set"
}

# ------------------------------------------------------------------------------
# Settings and inputs
# ------------------------------------------------------------------------------

set corner [setting CLOCK_CORNER]
if {$corner ni {slow fast}} {
  cannot_run "corner '$corner' is neither slow nor fast"
}
set database [setting CLOCK_DB]
set report_file [setting CLOCK_REPORT]
set modes [setting MODES]
set libraries [setting [string toupper $corner]_LIB_FILES]
set parasitics [setting CLOCK_PARASITICS spef]
set clock_port core_clk
# The limit counts from the pad, so the board driver's edge into the pad and
# its bond pad is left out
set pad_pin [setting CLOCK_PAD_PIN u_pad_core_clk/pad]

set limits {}
foreach name {INSERTION_LIMIT SKEW_LIMIT} {
  set value [setting $name]
  if {![string is double -strict $value] || $value <= 0} {
    cannot_run "$name is '$value', not a time in ns"
  }
  dict set limits $name $value
}
set insertion_limit [dict get $limits INSERTION_LIMIT]
set skew_limit [dict get $limits SKEW_LIMIT]

set inputs [list $database {*}$libraries]
foreach mode $modes {
  lappend inputs [setting SDC_$mode]
}
if {$parasitics eq "spef"} {
  set spef [setting CLOCK_SPEF_$corner]
  lappend inputs $spef
} elseif {$parasitics eq "estimate"} {
  lappend inputs [setting RC_FILE]
} else {
  cannot_run "CLOCK_PARASITICS is '$parasitics', not spef or estimate"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    cannot_run "$file is missing or empty"
  }
}
file mkdir [file dirname $report_file]

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

# Only this corner's Liberty is read: with both corners in one session the
# latency of a generated clock mixes them.
foreach file $libraries {
  if {[catch {read_liberty $file} message]} {
    cannot_run "$file: $message"
  }
}
if {[catch {read_db $database} message]} {
  cannot_run "$database: $message"
}

# Port budgets follow the built tree
set ::clock_tree_built 1
foreach mode $modes {
  if {[catch {read_sdc -mode $mode $::env(SDC_$mode)} message]} {
    cannot_run "$::env(SDC_$mode): $message"
  }
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$parasitics eq "spef"} {
  if {[catch {read_spef $spef} message]} {
    cannot_run "$spef: $message"
  }
  set parasitics_note "read from SPEF $spef"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics_note "ESTIMATED from the placement, not extracted; for development only"
}

# ------------------------------------------------------------------------------
# Clock-path slew limits
# ------------------------------------------------------------------------------

# The constraints are written back as the timer holds them, which turns a
# limit on a clock with neither -clock_path nor -data_path into one line of
# each kind.
set slew_limits {}
foreach mode $modes {
  set written [file rootname $report_file]_$mode.sdc
  write_sdc -mode $mode $written
  set stream [open $written]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path\s} $line]} {
      continue
    }
    if {![regexp {^set_max_transition((?:\s+-[a-z_]+)*)\s+([0-9.eE+-]+)\s+\[get_clocks\s+(\{[^\}]*\}|\S+)\]\s*$} \
            $line -> flags value clocks]} {
      cannot_run "unread clock slew limit in mode $mode: $line"
    }
    set edges {rise fall}
    if {[regexp {\s-rise\M} $flags]} {
      set edges rise
    } elseif {[regexp {\s-fall\M} $flags]} {
      set edges fall
    }
    foreach clock [string trim $clocks "{}"] {
      foreach edge $edges {
        set key [list $mode $clock $edge]
        if {![dict exists $slew_limits $key] || $value < [dict get $slew_limits $key]} {
          dict set slew_limits $key $value
        }
      }
    }
  }
}
set limited_clocks {}
foreach key [dict keys $slew_limits] {
  dict set limited_clocks [lindex $key 0],[lindex $key 1] 1
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical * -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_name $pin] in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  cannot_run "no register or SRAM clock pins in $database"
}

# Clocks whose source is the core clock port, by mode
set scene_mode {}
set pad_clocks {}
foreach mode $modes {
  dict set scene_mode ${mode}_$corner $mode
  set_mode $mode
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    if {$clock_port in $sources} {
      dict set pad_clocks $mode,[get_name $clock] 1
    }
  }
}
set_mode [lindex $modes 0]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each sink's arrival of the rising source edge, less the arrival at the
# source, for every scene and clock that reaches it. A clock that a pin sees
# from its own port (rx_clk and ring_clk at speed) names the pin's domain.
set late {}
set early {}
set domain {}
set tree {}

# Rising arrival at the pad pin, by scene, clock and analysis
set pad_arrivals {}
set pad_object [get_pins -quiet $pad_pin]
if {[llength $pad_object] != 1} {
  cannot_run "no pin $pad_pin"
}
set pad_vertex [lindex [sta::Pin_vertices $pad_object] 0]
foreach analysis {max min} {
  set paths [$pad_vertex path_iterator rise $analysis]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) [\^v](?:max|min) (\S+) ([\^v])} [$path tag] -> scene clock source_edge]} {
      cannot_run "unread timing tag at $pad_pin: [$path tag]"
    }
    if {$source_edge eq "^"} {
      dict set pad_arrivals $scene,$clock,$analysis [$path arrival]
    }
  }
  $paths finish
}

dict for {name pin} $sinks {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set traced {}
  foreach edge {rise fall} {
    foreach analysis {max min} {
      set paths [$vertex path_iterator $edge $analysis]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) [\^v](?:max|min) (\S+) ([\^v]) \(clock (prop|ideal)\)} \
                $tag -> scene clock source_edge kind]} {
          cannot_run "unread timing tag at $name: $tag"
        }
        if {![dict exists $scene_mode $scene]} {
          cannot_run "timing tag of an unknown scene at $name: $tag"
        }
        set mode [dict get $scene_mode $scene]
        if {$kind ne "prop"} {
          cannot_run "clock $clock is ideal at $name in mode $mode"
        }
        if {$source_edge ne "^"} {
          continue
        }
        if {![dict exists $pad_clocks $mode,$clock]} {
          dict set domain $name $clock
          if {![dict exists $limited_clocks $mode,$clock]} {
            continue
          }
        }
        set start [$path start_path]
        if {[dict exists $pad_arrivals $scene,$clock,$analysis]} {
          set pad_arrival [dict get $pad_arrivals $scene,$clock,$analysis]
        } elseif {[dict exists $pad_clocks $mode,$clock]} {
          cannot_run "$clock in mode $mode does not pass $pad_pin"
        } else {
          set pad_arrival [$start arrival]
        }
        set insertion [expr {([$path arrival] - $pad_arrival) * 1e9}]
        set key $mode,$clock
        if {$analysis eq "max"} {
          if {![dict exists $late $key $name] || $insertion > [dict get $late $key $name]} {
            dict set late $key $name $insertion
          }
          if {![dict exists $traced $key]} {
            dict set traced $key 1
            if {[dict exists $pad_clocks $key] && [get_full_name [$start pin]] ne $clock_port} {
              cannot_run "the path of $clock to $name starts at [get_full_name [$start pin]], not at $clock_port"
            }
            foreach tree_pin [$path pins] {
              dict set tree $key [get_full_name $tree_pin] $tree_pin
            }
          }
        } elseif {![dict exists $early $key $name] || $insertion < [dict get $early $key $name]} {
          dict set early $key $name $insertion
        }
      }
      $paths finish
    }
  }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# Every driver on a measured clock path must have the SPEF's parasitics
set unannotated {}
if {$parasitics eq "spef"} {
  set listing [file rootname $report_file]_annotation.txt
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set text [read $stream]
  close $stream
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> missing]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    cannot_run "unread annotation report $listing"
  }
  set listed {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
      dict set listed $driver 1
    }
  }
  # The net from the clock port to the pad's outer pin may have no wire of
  # its own, and the extractor can leave it out, so it is not required.
  set port_net [get_nets -of_objects [get_ports $clock_port]]
  set exempt [list $clock_port {*}[lmap pin [get_pins -of_objects $port_net] {get_full_name $pin}]]
  dict for {key pins} $tree {
    foreach name [dict keys $pins] {
      if {[dict exists $listed $name] && $name ni $exempt} {
        dict set unannotated $name 1
      }
    }
  }
  if {[dict size $unannotated] > 0} {
    cannot_run "$spef leaves [dict size $unannotated] clock tree drivers without parasitics,\
      among them [lrange [dict keys $unannotated] 0 4] (all $missing unannotated and $partial partial\
      drivers are listed in $listing)"
  }
  set parasitics_note "$parasitics_note ($missing drivers off the clock trees unannotated, $partial partly)"
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

proc slew_at {pin scene edge} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set value [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 6]
  if {![string is double -strict $value]} {
    cannot_run "unread slew '$value' at [get_full_name $pin]"
  }
  return $value
}

set misses 0
proc miss {message} {
  puts "MISS $message"
  incr ::misses
}

# Skew is taken on late arrivals alone, because early against late adds the
# derates of the whole tree on both sides and no pessimism is removed here.
set rows {}
foreach mode $modes {
  set scene ${mode}_$corner
  set clocks [lmap key [dict keys $pad_clocks $mode,*] {lindex [split $key ,] 1}]
  if {[llength $clocks] == 0} {
    cannot_run "no clock of mode $mode has its source at port $clock_port"
  }
  foreach clock $clocks {
    set key $mode,$clock
    if {![dict exists $late $key] || [dict size [dict get $late $key]] == 0} {
      cannot_run "clock $clock reaches no register or SRAM clock pin in mode $mode"
    }
    set groups [dict create all [dict keys [dict get $late $key]]]
    foreach name [dict keys [dict get $late $key]] {
      dict lappend groups [expr {[dict exists $domain $name] ? [dict get $domain $name] : $clock}] $name
    }
    if {[dict size $groups] == 2} {
      set groups [dict create all [dict get $groups all]]
    }
    dict for {group names} $groups {
      set arrivals [lsort -real -index 1 [lmap name $names {list $name [dict get $late $key $name]}]]
      lassign [lindex $arrivals 0] first low
      lassign [lindex $arrivals end] last high
      set lowest {}
      foreach name $names {
        if {![dict exists $early $key $name]} {
          cannot_run "no early arrival of $clock at $name in mode $mode"
        }
        set lowest [expr {$lowest eq "" ? [dict get $early $key $name] : min($lowest, [dict get $early $key $name])}]
      }
      set slew 0.0
      foreach name $names {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [slew_at [dict get $sinks $name] $scene $edge])}]
        }
      }
      set skew [expr {$high - $low}]
      set verdict -
      if {$group eq "all"} {
        set verdict met
        if {$high > $insertion_limit} {
          miss [format "%s %s %s: insertion %.3f ns at %s, over %s ns" $corner $mode $clock $high $last $insertion_limit]
          set verdict MISSED
        }
        if {$skew > $skew_limit} {
          miss [format "%s %s %s: skew %.3f ns from %s to %s, over %s ns" $corner $mode $clock $skew $first $last $skew_limit]
          set verdict MISSED
        }
        if {$verdict eq "met"} {
          puts [format "ok   %s %s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
                  $corner $mode $clock [llength $names] $low $high $skew]
        }
      } else {
        puts [format "info %s %s %s, %s domain: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
                $corner $mode $clock $group [llength $names] $low $high $skew]
      }
      lappend rows [list $mode $clock $group [llength $names] $low $high $skew $lowest $slew $verdict $first $last]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

set slew_rows {}
dict for {limit_key limit} $slew_limits {
  lassign $limit_key mode clock edge
  set key $mode,$clock
  if {![dict exists $tree $key]} {
    cannot_run "clock $clock has a clock-path slew limit in mode $mode but reaches no sink"
  }
  set worst_pin ""
  set worst 0.0
  set over 0
  dict for {name pin} [dict get $tree $key] {
    set slew [slew_at $pin ${mode}_$corner $edge]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        miss [format "%s %s %s: %s slew %.3f ns at %s, over %s ns" $corner $mode $clock $edge $slew $name $limit]
      }
    }
  }
  if {$over > 20} {
    miss "$corner $mode $clock: $over pins in all over the $edge slew limit of $limit ns"
  } elseif {$over == 0} {
    puts [format "ok   %s %s %s: %s slew at most %.3f ns at %d clock tree pins, limit %s ns" \
            $corner $mode $clock $edge $worst [dict size [dict get $tree $key]] $limit]
  }
  lappend slew_rows [list $mode $clock $edge $limit [dict size [dict get $tree $key]] $worst $over $worst_pin]
}
if {[llength $slew_rows] == 0} {
  puts "info $corner: no clock-path slew limit in the constraints, clock slews are not judged"
}

# ------------------------------------------------------------------------------
# Slew at every tree pin
# ------------------------------------------------------------------------------

# Every pin of the tree from the pad's core side to the sinks, by mode and
# clock, into a listing beside the report. The board side of the pad carries
# the board's edge and is left out.
set board_side [list $clock_port {*}[lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock_port]]] {get_full_name $pin}]]
set tree_listing [file rootname $report_file]_tree_slew.txt
set stream [open $tree_listing w]
puts $stream [format "%-8s %-10s %9s %9s  %s" mode clock "rise (ns)" "fall (ns)" pin]
set tree_rows {}
dict for {key pins} $tree {
  lassign [split $key ,] mode clock
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {name pin} $pins {
    if {$name in $board_side} {
      continue
    }
    set rise [slew_at $pin ${mode}_$corner rise]
    set fall [slew_at $pin ${mode}_$corner fall]
    puts $stream [format "%-8s %-10s %9.3f %9.3f  %s" $mode $clock $rise $fall $name]
    incr count
    if {max($rise, $fall) > $worst} {
      set worst [expr {max($rise, $fall)}]
      set worst_pin $name
    }
  }
  if {$count == 0} {
    cannot_run "no tree pin of $clock in mode $mode"
  }
  puts [format "info %s %s %s: tree slew at most %.3f ns over %d pins, at %s" $corner $mode $clock $worst $count $worst_pin]
  lappend tree_rows [list $mode $clock $count $worst $worst_pin]
}
close $stream

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Clock insertion and skew at the $corner corner"
puts $report ""
puts $report "Database     $database"
puts $report "Liberty      [join $libraries "\n             "]"
puts $report "Parasitics   $parasitics_note"
puts $report "Limits       insertion $insertion_limit ns and skew $skew_limit ns for every clock from port $clock_port"
puts $report ""
puts $report "Arrivals are of the rising edge at port $clock_port, measured from the pad pin $pad_pin, with clocks"
puts $report "propagated and the derates of the constraints. Min, max and skew are over the late"
puts $report "arrivals at the sinks, early is the earliest early arrival, and slew is the largest at"
puts $report "a sink. Domain rows split the sinks of a mode in which the test muxes take every domain"
puts $report "from the core clock; they are for information, the row \"all\" is judged."
puts $report ""
puts $report [format "%-8s %-10s %-9s %6s %10s %10s %10s %10s %10s  %s" \
                mode clock domain sinks "min (ns)" "max (ns)" "skew (ns)" "early (ns)" "slew (ns)" verdict]
foreach row $rows {
  lassign $row mode clock group count low high skew lowest slew verdict
  puts $report [format "%-8s %-10s %-9s %6d %10.3f %10.3f %10.3f %10.3f %10.3f  %s" \
                  $mode $clock $group $count $low $high $skew $lowest $slew $verdict]
}
puts $report ""
foreach row $rows {
  lassign $row mode clock group count low high skew lowest slew verdict first last
  puts $report [format "%-8s %-10s %-9s earliest %8.3f  %s" $mode $clock $group $low $first]
  puts $report [format "%-8s %-10s %-9s latest   %8.3f  %s" $mode $clock $group $high $last]
}
puts $report ""
if {[llength $slew_rows] == 0} {
  puts $report "No constraint file limits the slew on clock paths (set_max_transition -clock_path) in the"
  puts $report "modes $modes, so clock slews are not judged here. The slew column above is for information."
} else {
  puts $report "Clock-path slew limits of the constraints, held at every pin of the clock tree from the port"
  puts $report "to the sinks (buffers, gates, muxes and clock pins):"
  puts $report ""
  puts $report [format "%-8s %-10s %-5s %10s %6s %10s %6s  %s" mode clock edge "limit (ns)" pins "worst (ns)" over "worst pin"]
  foreach row $slew_rows {
    puts $report [format "%-8s %-10s %-5s %10s %6d %10.3f %6d  %s" {*}$row]
  }
}
puts $report ""
puts $report "Largest slew, rise or fall, over every pin of the tree from the pad's core side to the sinks."
puts $report "Each pin's slew is listed in $tree_listing."
puts $report ""
puts $report [format "%-8s %-10s %6s %10s  %s" mode clock pins "slew (ns)" "at pin"]
foreach row $tree_rows {
  puts $report [format "%-8s %-10s %6d %10.3f  %s" {*}$row]
}
puts $report ""
puts $report "Result: $misses misses"
close $report

puts "clock: $corner corner, [llength $modes] modes, $misses misses, parasitics $parasitics_note, report $report_file"
exit [expr {$misses > 0 ? 1 : 0}]
