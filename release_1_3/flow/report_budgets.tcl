# ==============================================================================
# report_budgets.tcl : setup by path group and macro read budgets
# ==============================================================================

# A routed database with sign-off's slow SPEF, one mode per session as
# sign-off times it. BUDGET_DB, BUDGET_SPEF, BUDGET_SDC, BUDGET_MODE,
# BUDGET_LIBS and BUDGET_OUT name the inputs and the report folder.

foreach name {BUDGET_DB BUDGET_SPEF BUDGET_SDC BUDGET_MODE BUDGET_LIBS BUDGET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "report_budgets: $name is not set"
    exit 2
  }
}
set mode $::env(BUDGET_MODE)
set out  $::env(BUDGET_OUT)
file mkdir $out

suppress_message STA 1212
foreach file $::env(BUDGET_LIBS) {
  read_liberty $file
}
read_db $::env(BUDGET_DB)
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks core_clk] period]

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# A path belongs to the first group whose start and end patterns match
set groups {
  "history read, BIST collar" {u_core/u_pod_*/g_banks.u_hist_*/u_macro} {u_core/u_mbist/*}
  "history read, lanes"       {u_core/u_pod_*/g_banks.u_hist_*/u_macro} {u_core/*}
  "table read"                {u_core/u_win_tbl/u_macro* u_core/u_det_buf/u_macro*} {*}
  "output bus"                {*} {out_valid out_last out_data*}
  "status pins"               {*} {status* obs* bist_done bist_fail}
  "divider"                   {*} {u_core/u_framer/out_clk_div*}
  "lanes"                     {*} {u_core/g_lane*}
  "tracker"                   {*} {u_core/u_tracker/*}
  "BIST"                      {*} {u_core/u_mbist/*}
  "other"                     {*} {*}
}

proc owner {pin} {
  set object [$pin instance]
  if {$object eq "NULL" || [$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name $object]
}

proc match_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc group_of {start end} {
  foreach {group starts ends} $::groups {
    if {[match_any $start $starts] && [match_any $end [lmap p $ends {string map {\[ \\\[ \] \\\]} $p}]]} {
      return $group
    }
  }
  return other
}

# Cells on the data path, the launching register or macro not counted
proc logic_depth {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return [expr {max(0, [llength $cells] - 2)}]
}

# ------------------------------------------------------------------------------
# Endpoints under the margin
# ------------------------------------------------------------------------------

# Endpoints under +0.30 ns are listed; the target is +0.05 ns
set margin 0.30
set target 0.05
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
set rows [open $out/endpoints_$mode.tsv w]
puts $rows "group\tslack_ns\tdepth\tstartpoint\tendpoint"
array set count {}
array set worst {}
array set deepest {}
array set bins {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [owner [get_property $path_end startpoint]]
  set end_pin [get_property $path_end endpoint]
  set end [owner $end_pin]
  set group [group_of $start $end]
  set depth [logic_depth $path_end]
  puts $rows [format "%s\t%.3f\t%d\t%s\t%s" $group $slack $depth $start [get_full_name $end_pin]]
  incr count($group)
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
    set deepest($group) $depth
  }
  set bin [expr {int(floor($slack / 0.1))}]
  incr bins($group|$bin)
  incr bins(all|$bin)
}
close $rows

set summary [open $out/groups_$mode.txt w]
puts $summary [format "Mode %s, core period %.3f ns, slow corner, endpoints under +%.2f ns" $mode $period $margin]
puts $summary ""
puts $summary [format "%-28s %9s %11s %14s %9s %9s" group endpoints "worst (ns)" "depth at worst" "under 0" "under target"]
foreach {group starts ends_pattern} $groups {
  if {![info exists count($group)]} {
    puts $summary [format "%-28s %9d %11s %14s %9d %9d" $group 0 - - 0 0]
    continue
  }
  set failing 0
  set short 0
  foreach key [array names bins $group|*] {
    if {[lindex [split $key |] 1] < 0} {
      incr failing $bins($key)
    }
  }
  foreach line [split [exec grep -F "$group\t" $out/endpoints_$mode.tsv] \n] {
    if {[lindex [split $line \t] 1] < $target} {
      incr short
    }
  }
  puts $summary [format "%-28s %9d %11.3f %14d %9d %9d" $group $count($group) $worst($group) $deepest($group) $failing $short]
}
puts $summary ""
puts $summary "Endpoints by slack, 0.1 ns bins"
foreach key [lsort -command {apply {{a b} {expr {[lindex [split $a |] 1] - [lindex [split $b |] 1]}}}} \
               [array names bins all|*]] {
  set bin [lindex [split $key |] 1]
  puts $summary [format "  %+.1f to %+.1f ns %7d" [expr {$bin * 0.1}] [expr {($bin + 1) * 0.1}] $bins($key)]
}
close $summary
puts [exec cat $out/groups_$mode.txt]

# ------------------------------------------------------------------------------
# Macro read budgets
# ------------------------------------------------------------------------------

# Each macro's worst read into its lane capture and into the BIST collar,
# with the clocks expanded
file mkdir $out/read_paths_$mode
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  foreach {kind pattern} {functional {u_core/u_pod_* u_core/g_lane* u_core/u_tracker/* u_core/u_ping/*} collar {u_core/u_mbist/*}} {
    set targets [get_cells -quiet $pattern]
    set paths [find_timing_paths -from [get_cells $macro] -to $targets -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} continue
    set file $out/read_paths_$mode/[string map {/ _ . _} $macro]_$kind.rpt
    report_checks -from [get_cells $macro] -to $targets -path_delay max \
      -format full_clock_expanded -digits 3 > $file
  }
}
