# ==============================================================================
# synth_1_2.tcl : gatesyn script for release 1.2
# ==============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

proc read_list {path} {
    set channel [open $path]
    set words {}
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend words $line
    }
    close $channel
    if {![llength $words]} { error "synth.tcl: $path lists no file" }
    return $words
}

set top     [need SYNTH_TOP]
set out     [need SYNTH_OUT]
set sdc     [need SYNTH_SDC]
set sdc_dir [need SYNTH_SDC_DIR]
set kit     [file join [need PDK_ROOT] ihp-sg13g2 libs.ref]
set lef_dir [file join [need FLOW_HOME] platforms ihp-sg13g2 lef]

file mkdir $out
set_thread_count [need SYNTH_THREADS]

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

# The standard cells go first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without LEF the wire load model of the library is taken, which is far too
# pessimistic for this kit.
read_lef -tech $lef_dir/sg13g2_tech.lef
read_lef -library $lef_dir/sg13g2_stdcell.lef
read_lef -library $lef_dir/sg13g2_io.lef
read_lef -library $lef_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Pads and clock gates stay only where the RTL places them. Scan flops are
# left to scan insertion, delay cells to hold repair, and the rest follows the
# platform's own list.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set read_options [list -top $top]
if {[info exists env(SYNTH_LIBRARY)] && $env(SYNTH_LIBRARY) ne ""} {
    foreach file [read_list $env(SYNTH_LIBRARY)] {
        lappend read_options -library_file $file
    }
}
if {[info exists env(SYNTH_CONFIG)] && $env(SYNTH_CONFIG) ne ""} {
    lappend read_options -config $env(SYNTH_CONFIG)
}
read_rtl {*}$read_options [read_list [need SYNTH_SOURCES]]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# The RTL check of sign-off pairs registers by name and can't follow constant
# or equal registers that synthesis would drop or join.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros
set_flatten_separator /

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $sdc_dir $sdc

# A clock gate whose enable is constant would be dropped otherwise
set gates [get_cells -hierarchical -quiet *u_clock_gate/u_cell]
if {[llength $gates]} { set_dont_touch $gates }

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v
file mkdir $out/reference
write_reference -findings $out/reference/$top.findings $out/reference/$top.ref.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_memories > $out/memories.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_wns -digits 3 > $out/wns.rpt
report_tns -digits 3 > $out/tns.rpt
report_check_types -digits 3 > $out/design_rules.rpt
report_self_check > $out/self_check.rpt

# Cells and area by group
set groups {total pads macros clock_gates registers buffers ties logic}
foreach group $groups {
    set count($group) 0
    set area($group)  0.0
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set size [get_property $cell area]
    if {$size eq ""} { set size 0.0 }
    if {[string match sg13g2_IOPad* $name]} {
        set group pads
    } elseif {[get_property $cell is_macro] || [string match RM_IHPSG13_* $name]} {
        set group macros
    } elseif {[string match sg13g2_*lgcp_* $name]} {
        set group clock_gates
    } elseif {[regexp {^sg13g2_(s?dfr|sdfbb)} $name]} {
        set group registers
    } elseif {[get_property $cell is_buffer]} {
        set group buffers
    } elseif {[string match sg13g2_tie* $name]} {
        set group ties
    } else {
        set group logic
    }
    incr count($group)
    set area($group) [expr {$area($group) + $size}]
    incr count(total)
    set area(total) [expr {$area(total) + $size}]
}

# Standard cells without buffers and ties is the figure that sign-off calls
# logic cells.
set core_count [expr {$count(total) - $count(pads) - $count(macros)}]
set core_area  [expr {$area(total) - $area(pads) - $area(macros)}]
set logic_count [expr {$core_count - $count(buffers) - $count(ties)}]
set logic_area  [expr {$core_area - $area(buffers) - $area(ties)}]

set report [open $out/cells_summary.rpt w]
puts $report [format "%-34s %8s %14s" group cells "area (um2)"]
foreach group $groups {
    puts $report [format "%-34s %8d %14.1f" $group $count($group) $area($group)]
}
puts $report [format "%-34s %8d %14.1f" standard_cells $core_count $core_area]
puts $report [format "%-34s %8d %14.1f" standard_cells_without_buffers_ties \
                  $logic_count $logic_area]
puts $report [format "%-34s %8.3f" worst_slack_ns [worst_slack -max]]
puts $report [format "%-34s %8.3f" total_negative_slack_ns [total_negative_slack -max]]
close $report
