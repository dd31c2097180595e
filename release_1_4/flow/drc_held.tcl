# ==============================================================================
# drc_held.tcl : rule check of a spliced DEF, markers by net
# ==============================================================================

source [file join [file dirname [info script]] held_wires.tcl]

read_lefs
read_def $::env(DRC_DEF)
set_thread_count $::env(HELD_THREADS)

set touched [concat [read_net_list $::env(HELD_ROUTE_NETS)] [read_net_list $::env(HELD_PRUNE_NETS)]]
if {[info exists ::env(HELD_EXTEND_NETS)]} {
  set touched [concat $touched [read_net_list $::env(HELD_EXTEND_NETS)]]
}
file delete $::env(DRC_REPORT)
drt::check_drc -output_file $::env(DRC_REPORT)
if {![file exists $::env(DRC_REPORT)]} {
  puts "drc: FAIL, no report written"
  exit 1
}

# Markers are compared as text blocks, so that a marker on an untouched net
# that the base DEF lacks shows as new
proc read_markers {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set markers {}
  foreach block [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text] {
    lappend markers $block
  }
  return $markers
}

set markers [read_markers $::env(DRC_REPORT)]
set on_touched 0
set others {}
foreach marker $markers {
  set hit 0
  foreach name $touched {
    if {[string first "net:$name " "$marker "] >= 0 || [string first "net:$name\n" "$marker\n"] >= 0} {
      set hit 1
    }
  }
  if {$hit} {
    incr on_touched
    puts "drc: on a touched net: [string map {\n { }} $marker]"
  } else {
    lappend others $marker
  }
}
puts "drc: [llength $markers] markers, $on_touched on touched nets"

set failed [expr {$on_touched > 0}]
if {[info exists ::env(DRC_BASE_REPORT)]} {
  set base {}
  foreach marker [read_markers $::env(DRC_BASE_REPORT)] {
    dict set base $marker 1
  }
  set new 0
  foreach marker $others {
    if {![dict exists $base $marker]} {
      incr new
      puts "drc: new on an untouched net: [string map {\n { }} $marker]"
    }
  }
  puts "drc: [llength $others] markers on untouched nets, $new not in the base DEF's report"
  set failed [expr {$failed || $new > 0}]
}
if {$failed && ![info exists ::env(DRC_COUNT_ONLY)]} {
  puts "drc: FAIL"
  exit 1
}
puts "drc: done"
