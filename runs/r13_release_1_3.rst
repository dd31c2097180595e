.. ============================================================================
.. r13_release_1_3.rst : release 1.3 signed off at 125 and 115 MHz
.. ============================================================================

==================================================
R13 Release 1.3: Signed Off at 125 and 115 MHz
==================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads on a fresh
clone of commit 2e2093f with an empty build folder, on 2026-12-25, taking
131 minutes, followed by ``signoff run --release`` on both of release 1.3's
configurations on its build. Commit 18a105d, which adds one message to the
cell count (``tools/cell_origin.py``) and changes no layout input, was
pulled into the clone while its layouts ran, before any check read it. It
rebuilt releases 1.0 and 1.2 to run R11's DEF digests and GDS, signed off
the release 1.1 ECO, and laid out release 1.3 and signed it off at 125 and
115 MHz with its own checks at both grades. Release 1.3's routed DEF
(``final.def``, MD5 ``126f7a7e...``) equals that of attempt B of run R12.

1 Attempts
==========

Run R12 gives the analysis and attempt A. Attempt B added the last stage's
hold margin of +0.06 ns (review finding K2) and kept the forwarded data's
drivers out of the power recovery, which on attempt A had sized the
inverters from the framer to the ``out_data`` pads down and taken the output
bus's setup at 115 MHz to +0.920 ns. Both were judged by partial sign-offs
at both grades and the windows report.

====================  ========  =======  ==========  ========  ========  ===================  ===================
Attempt               Power mW  Cells    Area um2    Setup ns  Hold ns   Output bus 115 MHz   Status 125 MHz
                      115 MHz                        125 MHz             setup, hold (ns)     setup, hold (ns)
====================  ========  =======  ==========  ========  ========  ===================  ===================
A                     147.21    45,583   856,863     +0.108    +0.056    +0.920, +7.754       +0.108, +0.181
A, forwarded data     147.21    45,583   857,080     +0.108    +0.055    +1.164, +7.734       +0.108, +0.181
B (this run)          147.21    45,586   857,106     +0.108    +0.062    +1.164, +7.734       +0.107, +0.181
Goals and bounds      150.20    49,000   903,100     +0.05     +0.05     1.159, 7.733         0, 0
====================  ========  =======  ==========  ========  ========  ===================  ===================

The first clean run of ``make signoff``, on commit 18c2d27, signed off all
three layouts and passed every step but fifteen of the 115 MHz grade: the
BIST, planted-fault and reset runs with routed delays stopped at once,
because the grade's views folder was set by ``override`` and their own
corner views could not be made. Commit 2e2093f leaves that folder to the
command line. The fifteen steps then passed on that run's build, and this
run repeated ``make signoff`` from a fresh clone.

2 Sign-off
==========

Sign-off passed at both grades with every check, as the last lines of
each run give (build/signoff/NAME/report.json):

::

    SIGNOFF PASS bdp_chip_125-r13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8.5711e+05 wire_length_um=4.2485e+06 power_mw=159.61 period_ns=8
             setup_slack_ns=0.10759 hold_slack_ns=0.062065 ... detect_cycles_at_4_lanes=3103
    SIGNOFF PASS bdp_chip-r13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8.5711e+05 ... power_mw=147.21 period_ns=8.695
             setup_slack_ns=0.80759 hold_slack_ns=0.062065 ...
    SIGNOFF PASS bdp_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The slack check's worst items at 115 MHz are the receive bus hold at the
slow corner and the ring output:

::

    0.072811 ns (at least 0), rx_data[14] to u_core/u_fifo/capture_data[14]$_DFF_P_/D
    5.1887 ns (at least 0), u_core/u_ring/shift[39]$_DFF_PN0_/Q to ring_sdo

Releases 1.0 and 1.2 rebuilt to run R11's digests (``release-rebuild``,
``r12-release-rebuild``) with their GDS, in 551 and 2,352 s. The release
runs on the same build then passed with the record compared:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bdp_chip_125-r13: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bdp_chip-r13: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Release 1.3 against its targets
=================================

The table compares release 1.3 with release 1.2 (run R11). Slack is
sign-off's, one corner at a time; windows, clock and IR are the own checks.

=================================  ====================  ====================  ====================  ======================
Figure                             1.2 at 115 MHz (R11)  1.3 at 125 MHz        1.3 at 115 MHz        Bound (125 / 115 MHz)
=================================  ====================  ====================  ====================  ======================
Placed cells                       46,509                45,586                45,586                49,000
Cell area                          862,598 um2           857,106 um2           857,106 um2           903,100 um2
Power                              147.88 mW             159.61 mW             147.21 mW             -- / 150.20 mW
Setup, slow                        +0.521 ns             +0.108 ns             +0.808 ns             +0.05 / +0.745 ns
Hold, worst                        +0.060 ns             +0.062 ns             +0.062 ns             +0.05 ns
Output bus setup, hold             +1.443, +7.776 ns     +0.469, +7.039 ns     +1.164, +7.734 ns     0 / 1.159, 7.733 ns
Status setup, hold                 +0.757, +0.172 ns     +0.107, +0.181 ns     +0.807, +0.176 ns     0 / 0.487, 0.086 ns
Receive bus hold, slow             +0.145 ns             +0.073 ns             +0.073 ns             +0.05 / -0.036 ns
Ring output hold, slow             +5.21 ns              +5.189 ns             +5.189 ns             0 / 5.056 ns
Core clock insertion, slow         2.526 to 2.864 ns     2.369 to 2.740 ns     same                  2.9 ns
Core clock skew, slow, func        0.337 ns              0.372 ns              same                  0.40 ns
IR at 1.25 x virus power           1.016%, 0.834%        1.078%, 0.856%        0.994%, 0.789%        2% / 1.032%, 0.863%
Clock network power                12.10 mW              13.23 mW              12.31 mW              --
=================================  ====================  ====================  ====================  ======================

Every bound is met. Release 1.2's own layout reads -0.174 ns at 8.0 ns
(run R12).

4 Own checks
============

Every own check passed at both grades, each also on its planted fault; the
steps that follow the period ran at both. The table gives each step of the
two summaries (``build/r13/signoff_checks`` and
``build/r13/grade_115/signoff_checks``) with its time; ``signoff`` is the
whole sign-off of the grade. The release 1.1 ECO passed its 48 steps.

========================================  ==============  ==============
Step                                      125 MHz         115 MHz       
========================================  ==============  ==============
signoff                                   pass, 1880 s    pass, 1853 s  
flow-check                                pass, 1 s       --            
flow-check-bad                            pass, 1 s       --            
flow-check-routed                         pass, 3 s       --            
flow-check-routed-bad                     pass, 3 s       --            
check-reset-x                             pass, 0 s       --            
check-reset-x-bad                         pass, 0 s       --            
check-output-phase                        pass, 4 s       pass, 4 s     
check-output-phase-bad                    pass, 5 s       pass, 4 s     
check-activity                            pass, 151 s     --            
check-activity-bad                        pass, 150 s     --            
check-scan-flush                          pass, 7 s       --            
check-scan-flush-bad                      pass, 7 s       --            
check-bist-netlist                        pass, 39 s      --            
check-bist-netlist-bad                    pass, 53 s      --            
check-bist-netlist-bridge-bad             pass, 50 s      --            
check-bist-sdf-slow                       pass, 280 s     pass, 152 s   
check-bist-sdf-fast                       pass, 183 s     pass, 182 s   
check-bist-sdf-bad-slow                   pass, 238 s     pass, 326 s   
check-bist-sdf-bad-fast                   pass, 161 s     pass, 190 s   
check-bist-sdf-bridge-bad-slow            pass, 155 s     pass, 194 s   
check-bist-sdf-bridge-bad-fast            pass, 145 s     pass, 223 s   
check-bist-sdf-timing-bad                 pass, 139 s     pass, 142 s   
check-clock                               pass, 27 s      --            
check-clock-bad                           pass, 12 s      --            
check-ir                                  pass, 2 s       pass, 2 s     
check-ir-bad                              pass, 2 s       pass, 1 s     
check-macro-wires                         pass, 6 s       --            
check-macro-wires-bad                     pass, 7 s       --            
check-macro-stripe-bad                    pass, 21 s      --            
cell-kinds                                pass, 1 s       --            
report-paths                              pass, 8 s       --            
report-windows                            pass, 2 s       pass, 2 s     
maps                                      pass, 8 s       --            
check-sram-fault-rtl-mask_stuck1          pass, 4 s       --            
check-sram-fault-rtl-mask_stuck0          pass, 6 s       --            
check-sram-fault-rtl-edge_bridge          pass, 7 s       --            
check-sram-fault-rtl-edge_pattern         pass, 8 s       --            
check-sram-fault-sdf-mask_stuck1-slow     pass, 166 s     pass, 158 s   
check-sram-fault-sdf-mask_stuck1-fast     pass, 146 s     pass, 132 s   
check-sram-fault-sdf-mask_stuck0-slow     pass, 157 s     pass, 146 s   
check-sram-fault-sdf-mask_stuck0-fast     pass, 141 s     pass, 150 s   
check-sram-fault-sdf-edge_pattern-slow    pass, 166 s     pass, 157 s   
check-sram-fault-sdf-edge_pattern-fast    pass, 146 s     pass, 138 s   
check-reset-clock-sdf-slow                pass, 224 s     pass, 206 s   
check-reset-clock-sdf-fast                pass, 205 s     pass, 206 s   
report-ir-change                          pass, 0 s       pass, 0 s     
report-cells                              pass, 6 s       --            
report-power                              pass, 2 s       pass, 2 s     
report-budgets                            pass, 36 s      --            
views                                     pass, 20 s      pass, 19 s    
========================================  ==============  ==============

- The runs with routed delays found no ``out_clk`` phase shorter than a core
  period less the bench's 0.5 ns: the shortest were 7.679 ns slow and
  7.626 ns fast at 125 MHz, and 8.375 and 8.322 ns at 115 MHz.
- The budget report at 125 MHz has no endpoint under +0.10 ns in func or
  bist. Every history bank's collar read is within its 0.76 ns budget but
  bank 9's, which uses 0.769 ns at +0.172 ns of slack; the functional
  captures have +0.426 ns or more.
- The clock check reads 2.369 to 2.740 ns of insertion and 0.372 ns of skew
  in func and bist at the slow corner, and 0.404 ns in shift and capture,
  against its limits of 3.5 and 0.6 ns.

5 Cells, power and clock
========================

The cell count (``make RELEASE=1.3 report-cells``) gives the added cells by
kind over all stages:

::

    kind, all stages                                           cells     area (um2)
    clock tree                                                  1549        30137.2
    reset and scan trees                                        1668        12270.8
    hold                                                         965        10568.9
    repair rebuffer                                             1445         9416.7
    repair load_slew                                            2358        21273.8
    repair fanout                                               1171         8645.6
    repair max_cap                                               292         2195.4
    repair remap                                                 244         2307.9
    ties                                                         763         5537.5
    antenna diodes                                                14           76.2
    all                                                        10476       102620.6

Release 1.2 held 966 hold buffers; release 1.3 holds 965 with the receive
bus's three delay cells gone. Power at 125 MHz splits as follows
(``report-power``): macros 103.26 mW with 94.68 mW added for the history
banks' unread cycles, registers 29.73 mW, clock network 13.23 mW, pads
4.50 mW, repair buffers 2.03 mW and hold buffers 0.06 mW. The clock tuning
took the latest sink from 2.575 to 2.551 ns on the placement's estimates,
and sized 1,021 of 1,055 leaf buffers and 54 of 213 inner buffers down to
sg13g2_buf_4. Global routing left one congested gcell, at the top edge of
bank 3, which the detailed router routed with 0 markers.

6 Not run and left alone
========================

- ``make signoff-earlier``, the whole sign-off of releases 1.0 and 1.2,
  was not run: their layouts were rebuilt to run R11's digests, and run R11
  signed them off.
- DRC left out the kit's extra rules, as it does for a design of over
  10,000 cells. Dynamic drop, corner power, simultaneous switching and ESD
  were not checked.
- The first clean run's release runs were stopped when the machine ran
  short of memory; their verdicts are not used.
- The development builds of run R12 were judged by partial sign-offs only.
- After this run one comment line of ``release_1_3/config.mk`` was reworded.
  The layout stages hash that file, so a build of a later commit lays
  release 1.3 out again; no setting changed, and that rebuild was not run.
