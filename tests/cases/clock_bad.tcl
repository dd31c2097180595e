# ==============================================================================
# clock_bad.tcl : core clock leaf buffers made delay cells
# ==============================================================================

# Writes $CLOCK_BAD_DB from $CLOCK_DB with one leaf buffer of the core clock
# tree, the one with the most flops at the deepest level below the pad, and
# the two buffers above it swapped for delay cells, and lists the leaf's
# clock pins in $CLOCK_BAD_SINKS.
# Only the cell changes, so the layout's SPEF still covers every net.
# check_clock.tcl must report a miss at one of these pins and exit 1.

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pad [$block findInst u_pad_core_clk]
if {$delay_cell eq "NULL" || $pad eq "NULL"} {
  error "no sg13g2_dlygate4sd3_1 master or no u_pad_core_clk in $::env(CLOCK_DB)"
}

# Buffer levels below the pad
set nets [list [[$pad findITerm p2c] getNet]]
set leaf ""
while {[llength $nets] > 0} {
  set next {}
  set leaves {}
  foreach net $nets {
    set driver ""
    set flops {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
        lappend next [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"} {
        lappend flops $iterm
      } else {
        incr others
      }
    }
    if {$driver ne "" && [$driver getName] ne [$pad getName] && [llength $flops] > 0 && $others == 0} {
      lappend leaves [list [$driver getName] $driver $flops [llength $flops]]
    }
  }
  if {[llength $leaves] > 0} {
    set leaf [lindex [lsort -integer -index 3 -decreasing [lsort -index 0 $leaves]] 0]
  }
  set nets $next
}
if {$leaf eq ""} {
  error "no leaf buffer of flop clock pins below u_pad_core_clk"
}

lassign $leaf name inst flops
set was [[$inst getMaster] getName]
if {![$inst swapMaster $delay_cell]} {
  error "$name could not take sg13g2_dlygate4sd3_1"
}
puts "fault: $name, $was driving [llength $flops] flop clock pins, is now sg13g2_dlygate4sd3_1"

# The two buffers above the leaf take the delay cell too, so that the fault
# outgrows the margin of a tree that meets both limits
set below $inst
for {set level 0} {$level < 2} {incr level} {
  set parent ""
  foreach iterm [[[$below findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$parent getMaster] getName]]} {
    break
  }
  set parent_was [[$parent getMaster] getName]
  if {![$parent swapMaster $delay_cell]} {
    error "[$parent getName] could not take sg13g2_dlygate4sd3_1"
  }
  puts "fault: [$parent getName], $parent_was above it, is now sg13g2_dlygate4sd3_1"
  set below $parent
}

set stream [open $::env(CLOCK_BAD_SINKS) w]
foreach iterm $flops {
  puts $stream [string map {\\ {}} [[$iterm getInst] getName]]/CLK
}
close $stream
write_db $::env(CLOCK_BAD_DB)
