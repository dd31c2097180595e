# ==============================================================================
# reset_pins.tcl : reset paths to the status, observation and BIST pins
# ==============================================================================

# A routed database with sign-off's SPEF of one corner and the func
# constraints. With the clear arcs of the flops timed, every path from the
# core reset synchronizer to the twelve pins is reported with its arrival
# after the core edge that launches the reset. The check passes only when no
# such path exists, so that every change of the pins at a reset is launched
# by a core edge through a register's clock-to-output, which sign-off times.
# RESET_PINS_DB, _SPEF, _SDC, _LIBS, _DELAY (max or min), _WINDOW (the end of
# the pins' settle window in ns) and _REPORT name the inputs and the report.

foreach name {RESET_PINS_DB RESET_PINS_SPEF RESET_PINS_SDC RESET_PINS_LIBS RESET_PINS_DELAY
              RESET_PINS_WINDOW RESET_PINS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset_pins: $name is not set"
    exit 2
  }
}

suppress_message STA 1212
foreach file $::env(RESET_PINS_LIBS) {
  read_liberty $file
}
read_db $::env(RESET_PINS_DB)
read_spef $::env(RESET_PINS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_PINS_SDC)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set synchronizer [get_pins -hierarchical {u_core/u_rst_core_sync/u_sync/stage[1]*/CLK}]
if {[llength $synchronizer] != 1} {
  puts "reset_pins: the core reset synchronizer's last stage is not found"
  exit 2
}

set pins {status[0] status[1] status[2] status[3] status[4] obs[0] obs[1] obs[2] obs[3] obs[4] bist_done bist_fail}
set window $::env(RESET_PINS_WINDOW)
set report [open $::env(RESET_PINS_REPORT) w]
puts $report [format "%-10s %12s %10s" pin "arrival ns" window]
set paths 0
set late 0
foreach pin $pins {
  set port [get_ports $pin]
  if {[llength $port] != 1} {
    puts "reset_pins: port $pin is not found"
    exit 2
  }
  set ends [find_timing_paths -from $synchronizer -to $port -path_delay $::env(RESET_PINS_DELAY) -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $report [format "%-10s %12s %10.3f" $pin none $window]
    continue
  }
  incr paths
  set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
  if {$arrival > $window} {
    incr late
  }
  puts $report [format "%-10s %12.3f %10.3f" $pin $arrival $window]
}
close $report

set stream [open $::env(RESET_PINS_REPORT)]
puts -nonewline [read $stream]
close $stream
if {$paths > 0} {
  puts "reset_pins: FAIL, $paths of [llength $pins] pins change at a reset through a flop's clear, $late after the window"
  exit 1
}
puts "reset_pins: PASS, no path from the core reset synchronizer to the [llength $pins] pins"
