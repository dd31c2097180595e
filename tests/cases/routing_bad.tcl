# ==============================================================================
# routing_bad.tcl : routed layout with a signal wire on TopMetal1
# ==============================================================================

# Writes $BAD_DEF from the routed DEF ($CHECK_DEF) with a 20 um TopMetal1
# segment added to the first routed signal net. check_targets.tcl must
# report that net and exit 1.

source $::env(FLOW_DIR)/common.tcl

read_views
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set target NULL
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set target $net
    break
  }
}
if {$target eq "NULL"} {
  puts "no routed signal net in $::env(CHECK_DEF)"
  exit 2
}

# From the middle of the net's wiring
set start [[$target getWire] getBBox]
set x [expr {([$start xMin] + [$start xMax]) / 2}]
set y [expr {([$start yMin] + [$start yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
puts "fault: TopMetal1 wire added to [$target getName]"
puts "NET [$target getName]"

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
