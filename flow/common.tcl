# ==============================================================================
# common.tcl : loading, saving and checks shared by every stage
# ==============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(ROUTER_HOOK)

set ::stage_errors {}
set ::loaded_modes {}
set ::tree_nets_made {}

# ------------------------------------------------------------------------------
# Names and settings
# ------------------------------------------------------------------------------

proc env_list {name} {
  return [regexp -all -inline {\{[^\}]*\}|\S+} $::env($name)]
}

proc unbrace {word} {
  return [string trim $word "{}"]
}

# Names as written in the netlist; the database escapes / and [ ]
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $inst
}

proc result_path {name} {
  return [file join $::env(RESULTS_DIR) $name]
}

proc stage_error {message} {
  puts "FLOW-ERROR $message"
  lappend ::stage_errors $message
}

# ------------------------------------------------------------------------------
# Libraries and views
# ------------------------------------------------------------------------------

proc read_libraries {} {
  foreach file [concat [env_list SLOW_LIB_FILES] [env_list FAST_LIB_FILES]] {
    read_liberty $file
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach file [concat [env_list IO_LEFS] [env_list MACRO_LEFS]] {
    read_lef $file
  }
}

# ------------------------------------------------------------------------------
# Constraints of every mode
# ------------------------------------------------------------------------------

# Object queries are wrapped while an SDC is read, so that a constraint whose
# pattern matches nothing stops the stage instead of passing as a warning.
set ::sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc wrap_sdc_queries {file} {
  foreach query $::sdc_queries {
    rename ::$query ::flow_original_$query
    proc ::$query {args} [string map [list QUERY $query FILE $file] {
      set found [::flow_original_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        stage_error "FILE: QUERY $args matches nothing"
      }
      return $found
    }]
  }
}

proc unwrap_sdc_queries {} {
  foreach query $::sdc_queries {
    rename ::$query {}
    rename ::flow_original_$query ::$query
  }
}

proc read_constraints {} {
  set slow [env_list SLOW_LIB_FILES]
  set fast [env_list FAST_LIB_FILES]
  foreach mode $::env(MODES) {
    set file $::env(SDC_$mode)
    if {![file exists $file]} {
      stage_error "constraints of mode $mode missing: $file"
      continue
    }
    wrap_sdc_queries $file
    set failed [catch {read_sdc -mode $mode $file} message]
    unwrap_sdc_queries
    if {$failed} {
      stage_error "$file: $message"
      continue
    }
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
    lappend ::loaded_modes $mode
  }
  set_mode [lindex $::env(MODES) 0]
  source $::env(RC_FILE)
}

# ------------------------------------------------------------------------------
# Stage start and end
# ------------------------------------------------------------------------------

proc load_stage {previous} {
  read_libraries
  read_db [result_path $previous.odb]
  read_constraints
  set_dont_use [env_list DONT_USE_CELLS]
  # The layer range is no part of the database: set again once tracks exist
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    stage_error "$open supply pins are unconnected"
  }
}

proc check_macros {{all_placed 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {![$inst isPlaced]} {
      if {$all_placed} {
        stage_error "macro [$inst getName] is not placed"
      }
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_error "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      stage_error "macro [$inst getName] is off the manufacturing grid"
    }
    lappend macros $inst
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        stage_error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

proc check_constraints {} {
  foreach mode $::loaded_modes {
    set_mode $mode
    set report [result_path check_setup_$mode.txt]
    check_setup -verbose -unconstrained_endpoints > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    # A forwarded clock's own port has no check of its own: its data are
    # timed against it
    set clock_sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
      }
    }
    set count 0
    set in_list 0
    foreach line [split $text "\n"] {
      if {[regexp {There (?:are|is) [0-9]+ unconstrained endpoint} $line]} {
        set in_list 1
      } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {$endpoint ni $clock_sources} {
          incr count
        }
      } else {
        set in_list 0
      }
    }
    if {$count > 0} {
      stage_error "mode $mode has $count unconstrained endpoints (see $report)"
    }
  }
  set_mode [lindex $::env(MODES) 0]
}

proc save_stage {name {macros_placed 0}} {
  connect_supplies
  check_supply_pins
  check_macros $macros_placed
  check_constraints
  write_db [result_path $name.odb]
  write_def [result_path $name.def]
  if {[llength $::stage_errors] > 0} {
    puts "FLOW-ERROR stage $name failed with [llength $::stage_errors] errors"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Forwarded data
# ------------------------------------------------------------------------------

# Nets of the data timed against a forwarded clock, from each output pad back
# through buffers to the register
proc forwarded_data_nets {} {
  set held {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    set forwarded 0
    foreach pattern $::env(FORWARDED_DATA) {
      if {[string match $pattern $name]} {
        set forwarded 1
      }
    }
    if {!$forwarded || [$port getIoType] ne "OUTPUT"} {
      continue
    }
    foreach pad_pin [[$port getNet] getITerms] {
      set input [[$pad_pin getInst] findITerm c2p]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      while {$net ne "NULL"} {
        lappend held $net
        set driver [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $driver] != 1} {
          break
        }
        set inst [[lindex $driver 0] getInst]
        if {![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
          break
        }
        set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
      }
    }
  }
  puts "[llength $held] forwarded data nets found"
  if {[llength $held] == 0} {
    stage_error "no nets found for the forwarded data ports $::env(FORWARDED_DATA)"
  }
  return $held
}

# Markers of the router's own check, counted from its report
# Slew, capacitance and fanout limits broken in the current mode, written to
# a report; returns their number. The pads' bond pad pins carry the board's
# load, over their Liberty limit by design, and are not counted.
proc limit_violations {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set stream [open $report]
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {\(VIOLATED\)\s*$} $line] && ![regexp {^\s*u_pad_\S+/pad\s} $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

proc router_violations {report} {
  file delete $report
  check_routes $report
  if {![file exists $report]} {
    stage_error "the router's check wrote no report $report"
    return -1
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# ------------------------------------------------------------------------------
# Routing capacity
# ------------------------------------------------------------------------------

# Layers and adjustments of global routing, the same in every stage that
# routes
proc set_routing_capacity {} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_$layer)
  }
}

# ------------------------------------------------------------------------------
# Floorplan geometry
# ------------------------------------------------------------------------------

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_to_rows {plan x y} {
  set x0 $::env(CORE_X0)
  set y0 $::env(CORE_Y0)
  return [list [expr {$x0 + [snap [expr {$x - $x0}] [dict get $plan site_width]]}] \
               [expr {$y0 + [snap [expr {$y - $y0}] [dict get $plan row_height]]}]]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

# Sizes in microns from the settings and the views; points are die
# coordinates, boxes {x0 y0 x1 y1}
proc plan_geometry {} {
  set site [find_site $::env(PLACE_SITE)]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  dict set plan site_width $site_width
  dict set plan row_height $row_height

  set x0 $::env(CORE_X0)
  set y0 $::env(CORE_Y0)
  set width [expr {$::env(CORE_SITES) * $site_width}]
  set height [expr {$::env(CORE_ROWS) * $row_height}]
  dict set plan core [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  dict set plan die [list 0 0 $::env(DIE_SIZE) $::env(DIE_SIZE)]

  lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] bank_length bank_depth
  set gap $::env(TURNED_BANK_GAP)
  set depth $::env(CAPTURE_DEPTH)
  set pod_width [expr {$bank_depth + $gap + $bank_length}]
  set pod_height [expr {2 * $bank_depth + $::env(BANK_CHANNEL)}]
  dict set plan pod_width $pod_width
  dict set plan pod_height $pod_height

  set west_x [expr {$x0 + $::env(WEST_BAND)}]
  set east_x [expr {$west_x + $pod_width + $::env(SPINE_WIDTH)}]
  set north_y [expr {$y0 + $height - $::env(NORTH_BAND) - $pod_height}]
  set south_y [expr {$north_y - $::env(POD_ROW_GAP) - $pod_height}]
  dict set plan east_band [expr {$x0 + $width - $east_x - $pod_width}]
  dict set plan south_band [expr {$south_y - $y0}]
  dict set plan spine_x [expr {$west_x + $pod_width + $::env(SPINE_WIDTH) / 2.0}]
  dict set plan north_band_y [expr {$north_y + $pod_height}]
  dict set plan south_band_y $south_y

  # Pod 0 north-west, 1 south-west, 2 north-east, 3 south-east. Bank k of
  # pod p is bank 3p + k: 0 upper flat, 1 lower flat, 2 turned.
  foreach pod {0 1 2 3} {
    set west [expr {$pod < 2}]
    lassign [snap_to_rows $plan [expr {$west ? $west_x : $east_x}] \
                                [expr {$pod % 2 == 0 ? $north_y : $south_y}]] px py
    dict set plan pod_box $pod [list $px $py [expr {$px + $pod_width}] [expr {$py + $pod_height}]]
    set flat_x [expr {$west ? $px + $bank_depth + $gap : $px}]
    set turned_x [expr {$west ? $px : $px + $bank_length + $gap}]
    set bank [expr {3 * $pod}]
    dict set plan bank $bank [list {*}[snap_to_rows $plan $flat_x \
      [expr {$py + $bank_depth + $::env(BANK_CHANNEL)}]] R0]
    dict set plan bank [expr {$bank + 1}] [list {*}[snap_to_rows $plan $flat_x $py] MX]
    dict set plan bank [expr {$bank + 2}] [list {*}[snap_to_rows $plan $turned_x \
      [expr {$py + ($pod_height - $bank_length) / 2.0}]] [expr {$west ? "R90" : "R270"}]]

    # Channel between the flat banks, capture strips along its three closed
    # sides and the lane area inside them
    set low [expr {[lindex [dict get $plan bank [expr {$bank + 1}]] 1] + $bank_depth}]
    set high [lindex [dict get $plan bank $bank] 1]
    set turned_edge [expr {$west ? $turned_x + $bank_depth : $turned_x}]
    set inner [expr {$west ? $turned_edge + $::env(CAPTURE_DEPTH_TURNED) : $turned_edge - $::env(CAPTURE_DEPTH_TURNED)}]
    set open [expr {$west ? $px + $pod_width : $px}]
    set lane_x0 [expr {min($inner, $open)}]
    set lane_x1 [expr {max($inner, $open)}]
    dict set plan channel $pod [list [expr {min($turned_edge, $open)}] $low [expr {max($turned_edge, $open)}] $high]
    dict set plan lane_x $pod [list $lane_x0 $lane_x1]
    dict set plan lane_box $pod [list $lane_x0 [expr {$low + $depth}] $lane_x1 [expr {$high - $depth}]]
    dict set plan capture $bank [list [list $lane_x0 [expr {$high - $depth}] $lane_x1 $high]]
    dict set plan capture [expr {$bank + 1}] [list [list $lane_x0 $low $lane_x1 [expr {$low + $depth}]]]
    # The turned bank's end pins face the flat banks' ends, across columns
    # as wide as the gap, which hold the registers of those pins
    set flat_edge [expr {$west ? $flat_x : $flat_x + $bank_length}]
    set column_x0 [expr {min($turned_edge, $flat_edge)}]
    set column_x1 [expr {max($turned_edge, $flat_edge)}]
    dict set plan capture [expr {$bank + 2}] [list \
      [list [expr {min($turned_edge, $inner)}] $low [expr {max($turned_edge, $inner)}] $high] \
      [list $column_x0 $py $column_x1 $low] \
      [list $column_x0 $high $column_x1 [expr {$py + $pod_height}]]]
  }

  # Tables: windows hanging from the top of the core on the spine, pins
  # down; detections at the bottom towards the framer, pins up
  lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] table_length table_depth
  set top_row [expr {$y0 + floor(($height - $table_depth) / $row_height) * $row_height}]
  lassign [snap_to_rows $plan [expr {[dict get $plan spine_x] - $table_length / 2.0}] $top_row] wx wy
  dict set plan win_tbl [list $wx $wy R0]
  dict set plan capture win_tbl [list [list $wx [expr {$wy - $depth}] [expr {$wx + $table_length}] $wy]]
  lassign [snap_to_rows $plan [expr {$east_x + 40}] $y0] dx dy
  dict set plan det_buf [list $dx $dy MX]
  dict set plan capture det_buf [list [list $dx [expr {$dy + $table_depth}] [expr {$dx + $table_length}] \
                                            [expr {$dy + $table_depth + $depth}]]]

  # Gap between the pod rows of a column, beside the pods' lane areas
  foreach {column north south} {west 0 1 east 2 3} {
    lassign [dict get $plan lane_x $north] gx0 gx1
    dict set plan row_gap $column [list $gx0 [lindex [dict get $plan pod_box $south] 3] \
                                        $gx1 [lindex [dict get $plan pod_box $north] 1]]
  }

  dict set plan west_band [list $x0 $y0 $west_x [expr {$y0 + $height}]]
  dict set plan east_band_box [list [expr {$east_x + $pod_width}] $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  return $plan
}

proc core_to_die {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $::env(CORE_X0)}] [expr {$y0 + $::env(CORE_Y0)}] \
               [expr {$x1 + $::env(CORE_X0)}] [expr {$y1 + $::env(CORE_Y0)}]]
}

# Trunk buffer sites along the north band, east end to the spine head, and
# down the spine
proc clock_sites {plan} {
  set width $::env(CLOCK_SITE_WIDTH)
  set height [expr {$::env(CLOCK_SITE_ROWS) * [dict get $plan row_height]}]
  set pitch $::env(CLOCK_SITE_PITCH)
  set spine [dict get $plan spine_x]
  set band_y [expr {[dict get $plan north_band_y] + 4 * [dict get $plan row_height]}]
  set east_end [lindex [dict get $plan east_band_box] 0]
  set corners {}
  for {set x [expr {$east_end - $width - 10}]} {$x > $spine} {set x [expr {$x - $pitch}]} {
    lappend corners [list $x $band_y]
  }
  set south_end [dict get $plan south_band_y]
  for {set y [expr {[dict get $plan north_band_y] - $height}]} {$y > $south_end} {set y [expr {$y - $pitch}]} {
    lappend corners [list [expr {$spine - $width / 2}] $y]
  }
  set sites {}
  foreach corner $corners {
    lassign [snap_to_rows $plan {*}$corner] x y
    lappend sites [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  return $sites
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Buffers from repair, latches from stitching and the like join no group, and
# legalization would push them out of any fence they were put in. Each such
# cell joins the fence that holds it.
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "$adopted cells joined the fence they lie in"
}

# Area of the placement rows inside a region, in um2
proc fence_room {region} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set room 0.0
  foreach box [$region getBoundaries] {
    foreach row [$block getRows] {
      set bbox [$row getBBox]
      set width [expr {min([$bbox xMax], [$box xMax]) - max([$bbox xMin], [$box xMin])}]
      set height [expr {min([$bbox yMax], [$box yMax]) - max([$bbox yMin], [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set room [expr {$room + $width * double($height) / ($dbu * $dbu)}]
      }
    }
  }
  return $room
}

proc report_fences {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach group [$block getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    set room [fence_room [$group getRegion]]
    puts [format "fence %-16s %6d cells %9.0f um2, %5.1f%% of its rows" [$group getName] \
      [llength [$group getInsts]] $area [expr {$room > 0 ? 100.0 * $area / $room : 100.0}]]
  }
}

# ------------------------------------------------------------------------------
# Capture cones
# ------------------------------------------------------------------------------

proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact {CLK GATE GATE_N} [$mterm getName]] >= 0} {
      return 1
    }
  }
  return 0
}

# A load of a read data pin and the gates behind it, through nets of up to
# two loads, down to the first register (an enable mux is two or three gates)
proc capture_cone {inst {depth 0}} {
  set cone [list $inst]
  if {[is_register [$inst getMaster]] || $depth >= 3} {
    return $cone
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 3} {
      continue
    }
    foreach next [$net getITerms] {
      if {[$next isInputSignal] && [[[$next getInst] getMaster] isCore]} {
        lappend cone {*}[capture_cone [$next getInst] [expr {$depth + 1}]]
      }
    }
  }
  return $cone
}

# ------------------------------------------------------------------------------
# Buffer trees
# ------------------------------------------------------------------------------

proc load_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point_microns {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [pin_point $iterm] {expr {$value / double($dbu)}}]
}

# Walks the buffers and inverters below a net; returns them and the end
# pins, each with the number of inverters on its way
proc buffer_cone {net {parity 0}} {
  set cells {}
  set ends {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[regexp {_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $name -> kind] && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend cells $inst
      lassign [buffer_cone [[lindex $outputs 0] getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]] below more
      lappend cells {*}$below
      lappend ends {*}$more
    } else {
      lappend ends [list $iterm $parity]
    }
  }
  return [list $cells $ends]
}

# Takes out the buffers and inverters below a net and hangs its end pins on
# it directly, those that saw it inverted on one new inverter; returns the
# nets that then drive end pins
proc strip_buffers {net prefix} {
  set block [ord::get_db_block]
  lassign [buffer_cone $net] cells ends
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend dropped [$pin getNet]
      }
    }
  }
  set inverted {}
  foreach end $ends {
    lassign $end iterm parity
    if {$parity && $inverted eq ""} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TREE_INVERTER_CELL)] ${prefix}_inverter]
      set inverted [odb::dbNet_create $block ${prefix}_inverted]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted
      set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      $inverter setLocation {*}[pin_point $driver]
      $inverter setPlacementStatus PLACED
    }
    set target [expr {$parity ? $inverted : $net}]
    if {[$iterm getNet] ne $target} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach below [lsort -unique [expr {[info exists dropped] ? $dropped : {}}]] {
    if {[llength [$below getITerms]] == 0} {
      odb::dbNet_destroy $below
    }
  }
  puts "[$net getName]: [llength $cells] buffers and inverters taken out"
  return [concat [list $net] [expr {$inverted eq "" ? {} : [list $inverted]}]]
}

# Splits a list of {iterm x y} into parts of at most size, halving across
# the longer side
proc split_by_place {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_place [lrange $sorted $half end] $size]]
}

# Buffers a net as a tree by location, fanout at most size at every level,
# from the loads upwards: the leaf cell drives the loads, the trunk cell the
# level above and the root cell the rest; returns the buffers it made
proc build_buffer_tree {net prefix size leaf_cell trunk_cell root_cell} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm [load_pins $net] {
    # The inverter of a tree's inverted part stays at the root
    if {![string match *_inverter [[$iterm getInst] getName]]} {
      lappend points [list $iterm {*}[pin_point $iterm]]
    }
  }
  set made {}
  set level 0
  while {[llength $points] > $size} {
    set upper {}
    set index 0
    foreach part [split_by_place $points $size] {
      set master [[ord::get_db] findMaster [lindex [list $leaf_cell $trunk_cell $root_cell] [expr {min($level, 2)}]]]
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set below [odb::dbNet_create $block "${name}_net"]
      lappend ::tree_nets_made $below
      set sum_x 0
      set sum_y 0
      foreach point $part {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $below
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $below
      [$buffer findITerm A] connect $net
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend upper [list [$buffer findITerm A] $x $y]
      lappend made $buffer
      incr index
    }
    set points $upper
    incr level
  }

  # A root buffer beside the driver takes the top level, whose wires span
  # the die
  if {$level > 0 && [llength $points] > 1} {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] "${prefix}_root"]
    set below [odb::dbNet_create $block "${prefix}_root_net"]
    lappend ::tree_nets_made $below
    foreach point $points {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $below
    }
    [$root findITerm X] connect $below
    [$root findITerm A] connect $net
    $root setLocation {*}[pin_point $driver]
    $root setPlacementStatus PLACED
    lappend made $root
    incr level
  }
  puts "[$net getName]: [llength $made] buffers in $level levels"
  return $made
}

# Nets named in the settings for a buffer tree, by driver instance and pin
proc tree_nets {} {
  set nets {}
  foreach {name pin} [env_list TREE_NETS] {
    set inst [find_instance [unbrace $name]]
    if {$inst eq "NULL"} {
      stage_error "buffer tree driver [unbrace $name] not found"
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      stage_error "buffer tree driver [unbrace $name]/$pin drives no net"
      continue
    }
    lappend nets $net
  }
  return $nets
}
