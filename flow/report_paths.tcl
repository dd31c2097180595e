# ==============================================================================
# report_paths.tcl : slack of the lane accumulators and the tracker
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "12_eco"}]

foreach mode $::loaded_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
read_spef [result_path final.spef]

# Each group's worst path at the slow corner, its report with the launch and
# capture clocks expanded, so that a path that closes only through skew shows
set groups [list \
  "lane accumulate loop" {u_core/g_lane*/cur_*} {u_core/g_lane*/cur_*} \
  "lane best segment"    {u_core/g_lane*/cur_*} {u_core/g_lane*/best_*} \
  "tracker"              {u_core/*}             {u_core/u_tracker/*}]

set out [result_path paths_report]
file mkdir $out
set summary [open $out/summary.txt w]
puts $summary [format "%-22s %10s  %s" group "slack (ns)" endpoint]
foreach {name from to} $groups {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts "report_paths: $name matches no cells"
    exit 2
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -scenes func_slow -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "report_paths: $name has no timed path"
    exit 2
  }
  # One path comes for each path group; the worst of them counts
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set slack [get_property $path slack]
  set file $out/[string map {" " _} $name].rpt
  report_checks -from $starts -to $ends -path_delay max -scenes func_slow \
    -format full_clock_expanded -fields {slew capacitance fanout} > $file
  puts $summary [format "%-22s %10.3f  %s" $name $slack [get_full_name [get_property $path endpoint]]]
}
close $summary
puts [exec cat $out/summary.txt]
