# ==============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout database
# ==============================================================================

read_db $::env(PLACED_DB)

# Bond pads, pad corners, pad and core fillers carry no logic and have no
# Liberty view, so they stay out of the netlist that is proved.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {[string match COVER* $type] || [string match *SPACER $type] || [string match ENDCAP* $type]
        || [regexp {^PAD_(AREAIO|SPACER)$} $type] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
puts "left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
