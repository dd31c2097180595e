# ==============================================================================
# views.tcl : hand-off views of the routed chip
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FLOW-ERROR $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc finish {} {
  if {[llength $::stage_errors] > 0} {
    puts "FLOW-ERROR views failed with [llength $::stage_errors] errors"
    exit 1
  }
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# Constraints of one mode on the routed design, whose clocks are propagated
proc read_mode {mode file} {
  wrap_sdc_queries $file
  set failed [catch {read_sdc -mode $mode $file} message]
  unwrap_sdc_queries
  if {$failed} {
    stage_error "$file: $message"
    return
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc check_written {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    stage_error "$file was not written"
    return 0
  }
  return 1
}

set step [setting VIEWS_STEP]
set top $::env(DESIGN_NAME)
set out [setting VIEWS_OUT]
set work [setting VIEWS_WORK]
set libraries [env_list VIEWS_LIB_FILES]
file mkdir $out $work

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# One corner's Liberty a session: with several read, a timing model takes the
# slow corner's clock-to-output at the fast corner too
foreach file $libraries {
  read_liberty $file
}
read_db [setting VIEWS_DB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

if {$step eq "layout"} {

  # ----------------------------------------------------------------------------
  # LEF abstract
  # ----------------------------------------------------------------------------

  set lef_file [file join $out $top.lef]
  write_abstract_lef $lef_file

  # Every port shape of the database, the bond pad openings and the supply
  # straps, must stand in its pin
  if {[check_written $lef_file]} {
    set text [read_text $lef_file]
    if {![regexp "MACRO $top\\s+.*?CLASS (\\w+) ;\\s+SIZE (\\S+) BY (\\S+) ;" $text -> class width height]} {
      stage_error "$lef_file has no class or size for $top"
    } else {
      puts "views: abstract class $class, $width x $height um"
    }
    set pins 0
    set shapes 0
    set lost 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set start [string first "\n  PIN $name\n" $text]
      set end [string first "\n  END $name\n" $text $start]
      if {$start < 0 || $end < 0} {
        stage_error "$lef_file has no pin $name"
        continue
      }
      set rects {}
      foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} \
                                 [string range $text $start $end]] {
        lappend rects [list $x0 $y0 $x1 $y1]
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set found 0
          foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {abs($x0 - [$box xMin] / double($dbu)) < 0.001 && abs($y0 - [$box yMin] / double($dbu)) < 0.001 &&
                abs($x1 - [$box xMax] / double($dbu)) < 0.001 && abs($y1 - [$box yMax] / double($dbu)) < 0.001} {
              set found 1
              break
            }
          }
          if {!$found} {
            stage_error "pin $name of $lef_file lacks the port shape at [$box xMin] [$box yMin] (dbu)"
            incr lost
          }
          incr shapes
        }
      }
      incr pins
    }
    if {$lost == 0} {
      puts "views: abstract holds $pins pins with all $shapes port shapes of the database"
    }
  }

  # ----------------------------------------------------------------------------
  # Netlists
  # ----------------------------------------------------------------------------

  # Core fill and the pad ring's fillers are left out
  set fill [concat [env_list FILL_CELLS] [env_list IO_FILLERS]]
  set kept 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill} {
      incr kept
      dict set masters $master 1
    }
  }

  foreach {name options} [list $top.v {} ${top}_pg.v -include_pwr_gnd] {
    set netlist [file join $out $name]
    write_verilog {*}$options -remove_cells $fill $netlist
    if {![check_written $netlist]} {
      continue
    }
    set count 0
    set fill_count 0
    foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S} [read_text $netlist]] {
      if {[dict exists $masters $master]} {
        incr count
      } elseif {$master in $fill} {
        incr fill_count
      }
    }
    if {$count != $kept || $fill_count > 0} {
      stage_error "$netlist holds $count of $kept cells and $fill_count fill cells"
    } else {
      puts "views: $name holds $count cells, no fill"
    }
  }

  # ----------------------------------------------------------------------------
  # Constraints of every mode
  # ----------------------------------------------------------------------------

  # Each mode's file is read back as a mode of its own, and its worst paths
  # must equal those of the source, or write_sdc has lost a constraint
  foreach mode $::env(MODES) {
    set written [file join $out ${top}_$mode.sdc]
    read_mode $mode $::env(SDC_$mode)
    write_sdc -mode $mode $written
    if {[check_written $written]} {
      read_mode ${mode}_written $written
      define_scene $mode -mode $mode -liberty $libraries
      define_scene ${mode}_written -mode ${mode}_written -liberty $libraries
    }
  }
  finish

  # Worst paths of source and written file
  foreach mode $::env(MODES) {
    set paths {}
    foreach scene [list $mode ${mode}_written] {
      set lines {}
      foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20 \
                        -endpoint_path_count 1 -sort_by_slack] {
          lappend lines [format "%s %s %.4f" $delay [get_full_name [get_property $path endpoint]] \
                                                   [get_property $path slack]]
        }
      }
      lappend paths $lines
    }
    lassign $paths source written
    if {[llength $source] == 0} {
      stage_error "mode $mode has no timed paths"
    } elseif {$source ne $written} {
      stage_error "${top}_$mode.sdc does not time as its source: [llength $source] against [llength $written] paths"
      foreach a $source b $written {
        if {$a ne $b} {
          puts "  source: $a"
          puts "  written: $b"
          break
        }
      }
    } else {
      puts "views: ${top}_$mode.sdc times [llength $source] worst paths as its source does"
    }
  }

} elseif {$step eq "corner"} {
  set corner [setting VIEWS_CORNER]

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # The rules file holds a single model, so every corner's file is that
  # model's extraction. A file with more models needs a map from corner to
  # model here, and stops the step until it has one.
  set rules $::env(RCX_RULES)
  set models [regexp -all -line {^DensityModel\s+[0-9]+\s*$} [read_text $rules]]
  if {$models != 1} {
    stage_error "$rules holds $models models, not one"
    finish
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  set spef_file [file join $out ${top}_$corner.spef]
  write_spef $spef_file
  if {[check_written $spef_file]} {
    read_spef $spef_file
  }
  finish

  # ----------------------------------------------------------------------------
  # Delays
  # ----------------------------------------------------------------------------

  # The functional constraints with the board's drivers and loads give the
  # pads' edges and the propagated clock tree. Arcs that a constant of the
  # mode turns off get their values too, since the simulator drives them.
  read_mode delays $::env(SDC_func)
  finish
  set sdf_file [file join $out ${top}_$corner.sdf]
  write_sdf -divider / -digits 4 -compute_unused_arcs $sdf_file
  if {[check_written $sdf_file]} {
    set text [read_text $sdf_file]
    if {![regexp {\(DIVIDER /\)} $text]} {
      stage_error "$sdf_file has no divider /"
    }
    set written {}
    foreach {match name} [regexp -all -inline {\(INSTANCE ([^)]*)\)} $text] {
      dict set written [string map {\\ {}} $name] 1
    }

    # Every cell with a timing arc, the macros and pads among them
    set timed 0
    set absent {}
    set arcs {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $arcs $master]} {
        set cell [get_lib_cells -quiet */$master]
        dict set arcs $master [expr {$cell ne "" && [llength [get_timing_edges -of_objects $cell]] > 0}]
      }
      if {![dict get $arcs $master]} {
        continue
      }
      incr timed
      if {![dict exists $written [plain_name $inst]]} {
        lappend absent [plain_name $inst]
      }
    }
    if {[llength $absent] > 0} {
      stage_error "$sdf_file lacks [llength $absent] of $timed timed cells, [lrange $absent 0 4]"
    }
    set macros 0
    set pads 0
    foreach inst [$block getInsts] {
      set class [[$inst getMaster] getType]
      if {[string match BLOCK* $class] && [dict exists $written [plain_name $inst]]} {
        incr macros
      } elseif {[string match PAD* $class] && [dict exists $written [plain_name $inst]]} {
        incr pads
      }
    }
    puts "views: ${top}_$corner.sdf times all $timed cells with timing arcs,\
          $macros macros and $pads pads among them"
  }
  finish

  # ----------------------------------------------------------------------------
  # Timing model
  # ----------------------------------------------------------------------------

  # The model's tables run over the transition at each input pin, so the
  # board drivers of the constraints are taken out of its copy of them.
  # Left in, the clock pins' driver was counted into every clock-to-output
  # arc a second time.
  set model_mode func

  # Constraints without board drivers
  set source_dir [file dirname $::env(SDC_$model_mode)]
  set copy_dir [file join $work constraints_$corner]
  file mkdir $copy_dir
  foreach file [glob -directory $source_dir *.sdc] {
    set kept {}
    set dropping 0
    foreach line [split [read_text $file] "\n"] {
      if {[regexp {^\s*(set_driving_cell|set_input_transition)\s} $line]} {
        set dropping 1
      }
      if {!$dropping} {
        lappend kept $line
      }
      if {$dropping && ![string match {*\\} $line]} {
        set dropping 0
      }
    }
    set stream [open [file join $copy_dir [file tail $file]] w]
    puts -nonewline $stream [join $kept "\n"]
    close $stream
  }
  read_mode $model_mode [file join $copy_dir [file tail $::env(SDC_$model_mode)]]
  finish

  set model_file [file join $out ${top}_$corner.lib]
  write_timing_model -library_name ${top}_$corner -cell_name $top $model_file

  # Every signal port must be a pin of the cell. An output without an arc is
  # reported: the forwarded clock's port has none.
  if {[check_written $model_file]} {
    set text [read_text $model_file]
    if {![regexp "cell \\(\"$top\"\\)" $text]} {
      stage_error "$model_file has no cell $top"
    }
    set absent 0
    foreach port $signal_ports {
      set start [string first "pin(\"$port\")" $text]
      if {$start < 0} {
        stage_error "$model_file has no pin $port"
        incr absent
        continue
      }
      set end [string length $text]
      foreach group {pin bus} {
        set next [string first "$group\(\"" $text [expr {$start + 1}]]
        if {$next >= 0 && $next < $end} {
          set end $next
        }
      }
      set body [string range $text $start $end]
      if {[regexp {direction : output} $body] && ![regexp {timing\(\)} $body]} {
        puts "views: output $port has no arc in ${top}_$corner.lib"
      }
    }
    if {$absent == 0} {
      puts "views: ${top}_$corner.lib holds all [llength $signal_ports] signal pins, mode $model_mode"
    }
  }

} else {
  stage_error "VIEWS_STEP is '$step', neither layout nor corner"
}

finish
