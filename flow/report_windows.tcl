# ==============================================================================
# report_windows.tcl : timing windows at the output pins on sign-off's SPEF
# ==============================================================================
#
# The routed design in func mode, with the SPEF files that the whole sign-off
# wrote for the slow and fast corners (WINDOWS_SPEF_slow, WINDOWS_SPEF_fast):
# the frame outputs' setup and hold against out_clk, the status and flag
# outputs' setup and hold against core_clk, and the delay from the core_clk
# pin to the out_clk pin. Only func is loaded, as sign-off times one mode at
# a time. Writes $(RESULTS_DIR)/windows_report.txt; exits 2 when it can't run.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set ::env(MODES) func
load_stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "12_eco"}]
set_mode func
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  set file $::env(WINDOWS_SPEF_$corner)
  if {![file exists $file]} {
    puts "report_windows: $file missing"
    exit 2
  }
  read_spef -corner func_$corner $file
}

# The reports go beside the database, or into WINDOWS_OUT
set out [expr {[info exists ::env(WINDOWS_OUT)] ? $::env(WINDOWS_OUT) : $::env(RESULTS_DIR)}]
file mkdir $out

set groups [list \
  "frame outputs"  [get_ports {out_data[*] out_valid out_last}] \
  "status outputs" [get_ports {status[*] obs[*] bist_done bist_fail}]]
set lines [list [format "%-16s %-6s %-6s %10s  %s" outputs check corner "slack (ns)" endpoint]]
foreach {name ports} $groups {
  foreach {check corner delay} {setup slow max hold fast min} {
    set paths [find_timing_paths -to $ports -path_delay $delay -scenes func_$corner \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "report_windows: no $delay path to the $name"
      exit 2
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    lappend lines [format "%-16s %-6s %-6s %10.3f  %s" $name $check $corner \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}

# The capture clock's network delay on a frame output's setup path is the
# delay from the core_clk pin to the out_clk pin
lappend lines ""
foreach corner {slow fast} {
  set file [file join $out windows_out_clk_$corner.rpt]
  report_checks -to [get_ports {out_data[0]}] -path_delay max -scenes func_$corner \
    -format full_clock_expanded -digits 3 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {clock out_clk \(rise edge\)\s*\n\s*(\S+)\s+\S+\s+clock network delay} $text -> latency]} {
    puts "report_windows: no out_clk network delay in the $corner report"
    exit 2
  }
  lappend lines [format "core_clk pin to out_clk pin, %s: %.3f ns" $corner $latency]
}

set stream [open [file join $out windows_report.txt] w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
