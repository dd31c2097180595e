# ==============================================================================
# antenna_check.tcl : antenna ratios of a routed DEF, as OpenROAD counts them
# ==============================================================================
#
# The place-and-route tool's own antenna check leaves out the Metal2 of the
# memory macros' address pins, whose gate area their LEF gives on Metal3, so
# nets into those pins passed it at 206.9 and 275.7 against the limit of 200
# (run R05). This check counts them, and its report names each violating pin
# for the change stage. ANTENNA_DEF is read with the kit's LEFs;
# ANTENNA_REPORT gets the report. Exits 2 when it can't run.

foreach name {ANTENNA_DEF ANTENNA_REPORT TECH_LEF SC_LEF IO_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "CHECK-ERROR $name is not set"
    exit 2
  }
}

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach file [concat $::env(IO_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
  }
  read_def $::env(ANTENNA_DEF)
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    error "$::env(ANTENNA_DEF) has no routed net"
  }
  file delete $::env(ANTENNA_REPORT)
  set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
  # The report is written only when some net violates
  if {![file exists $::env(ANTENNA_REPORT)]} {
    close [open $::env(ANTENNA_REPORT) w]
  }
} message]} {
  puts "CHECK-ERROR $message"
  exit 2
}
puts "antenna check: $violations violating nets in $wired routed nets"
