.. ============================================================================
.. r05_closure.rst : closing layout and whole sign-off from a clean checkout
.. ============================================================================

======================
R05 Closing Layout
======================

This run rebuilt the chip from a fresh clone of commit 58b4a2e with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads: the
synthesis of the RTL with the second BIST background, the layout to the GDS
with seal ring and fill, the whole sign-off in all four modes at the slow,
typical and fast corners, and the project's own checks. The layout is the
same as that of the trial runs ``build/f3`` of the same scripts. Figures in
this record come from that run unless a line says otherwise.

1 Causes and fixes since R04
============================

The turned banks' pins in front of the flat banks' ends faced 20 um gaps, so
their capture flops sat up to 316 um away and their read data pins drove
149 fF. Each gap is now a 50 um column of cells that joins the turned bank's
capture fence, and every capture and tie cell is put in front of its own
pin. With Metal5 open over the turned banks, 34 read words still crossed
them on their way round to the side bands, so Metal5 is closed over the
turned banks. The columns then had to carry that wiring, and a TopMetal1
strap, whose via stacks to the rails took 12 vertical tracks at every row,
always crosses a column; the stacks now keep two columns of cuts. The
spine stayed at 180 um, since 150 um left congested gcells where the lanes'
nets turn round the banks' corners.

The output bus missed hold by up to 0.94 ns on a same-edge check. Its
registers load only at core edges where ``out_clk`` falls, which a bench
assertion now checks in every run, and a multicycle hold from those
registers to the 18 frame ports gives the true relation.

Design repair inside the routed repair stops the router with an internal
error (``tools/README.rst``), so the routed stage runs its own
``repair_design`` before and after the timing repair, with the changed nets
routed again, and keeps 15% of each limit for the maximum RC that sign-off
reads. The top-rows blockage of R04 is gone.

The core clock now runs through a trunk of five ``sg13g2_buf_16`` placed in
the reserved sites, from the pad along the north band and down the spine, to
two taps for the north and south halves, below which the tree builder builds
the leaf trees.

2 Stages
========

The table gives the flow's own figures, func mode, setup at the slow corner
and hold at the fast one with both corners loaded.

==============  =================  ================  =================================
Stage           Setup WNS / TNS    Hold WNS / TNS    Other
==============  =================  ================  =================================
Placement       -1.932 / --        --                capture within 43.3 um of pins
Clock tree      +0.550 / 0         -0.045 / -0.134   insertion 2.768 to 3.016 ns, skew 0.248
Global route    +0.496 / 0         -0.212 / -2.807   1 congested gcell, 0 limit misses
Final (ECO)     +0.773 / 0         +0.100 / 0        0 markers, 0 antennas, 0 limit misses
==============  =================  ================  =================================

Setup at placement is an early figure of the plan, not a requirement. The
paths that read -1.66 ns there in R04 (tracker) and the lane's accumulate
loop, whose synthesis estimate was 5.82 ns against the plan's 4 ns, were
read on the routed layout at the slow corner (``make report-paths``, the
flow's extraction): the accumulate loop has +2.840 ns and the tracker's data
paths +1.871 ns. Both meet with margin beyond the clock skew between their
registers (at most 0.327 ns over the whole core), so neither closes through
skew.

3 Sign-off
==========

The whole run ended as below.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
   PASS  electrical   37 of 37 items passed
   FAIL  slack        76 of 78 items passed
           fail output_hold/func/fast_1p32V_m40C: -0.051948 ns (at least 0),
                u_core/status[1]$_DFF_PN0_/Q to status[1]
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bdp_chip (not signed off): 27 passed; failed: antenna, slack;
   not applicable: frozen, rebuilt, levels, faults, record

The sign-off's worst slacks per mode and corner are given below.

=========  ========  ===========  ===========  ===========
Mode       Check     Slow (ns)    Typical      Fast
=========  ========  ===========  ===========  ===========
func       setup     +0.553       +1.104       +1.193
func       hold      +0.065       +0.129       -0.052
bist       setup     +0.553       +1.104       +1.193
bist       hold      +0.065       +0.129       -0.052
shift      setup     +16.926      +17.699      +18.193
shift      hold      +0.184       +0.129       +0.075
capture    setup     +16.926      +17.699      +18.193
capture    hold      +0.184       +0.129       +0.075
=========  ========  ===========  ===========  ===========

Setup TNS is 0 in every mode and corner. The one hold miss is ``status[1]``
at the fast corner, by 0.052 ns, against its 3.3 ns hold window. The flow
repairs hold with 0.1 ns in hand on its nominal extraction, and sign-off
reads the fast corner with 0.88 times that capacitance. The frame outputs
now hold by about 7.8 ns against the out_clk edge one core period before
their launch.

The antenna check found 2 nets over the ratio of 200, both into a turned
bank's ``A_BIST_ADDR`` pins: 206.9 on Metal4 at ``u_hist_11`` and 275.7 on
Metal2 at ``u_hist_5``. The router's own antenna check passed them after the
routed repairs routed their nets again. Both stand in the pending list.

4 Power and IR drop
===================

The power check ran the virus ping's detection phase (771,240 to
825,207 ns of the workload run) at the typical corner, with each history
macro's unread cycles added (7.26 mW a bank, design review R3): 150.0 mW,
of which 95.0 mW is in the macros. The sign-off drop at that power is
0.822% (9.86 mV).
The macros' power rests on their typical view.

The table compares the drop at 1.25 times that power with R04, each rail on
the same colour scale (``doc/images/ir_before_*.png`` and
``ir_after_*.png``).

======  ========================  ==================================  ================
Rail    R04                       R05                                 Over 1 / 1.5 / 2%
======  ========================  ==================================  ================
VDD     10.46 mV (0.871%),        12.32 mV (1.027%),                  71 / 0 / 0
        ``clkbuf_leaf_0__01011_`` ``clkbuf_0_clock_trunk_3_net`` at
        by the pad                (1144.3, 1522.9), the north tap
VSS     8.79 mV (0.732%),         10.25 mV (0.854%),                  0 / 0 / 0
        ``clkbuf_3_0__f__01016_`` ``clkbuf_3_2__f__01012_`` at
                                  (1872.9, 1497.2)
======  ========================  ==================================  ================

The worst instance left the corner by the clock pad once the trunk took the
clock to the spine: the worst cells are now the first tree buffers below the
north tap, in the middle of the core. The drop over the whole die rose by
about 15% (mean VDD drop 9.6 mV). The likely cause is the rail via stacks,
which now keep two columns of cuts; this was not measured apart from the
other changes. R04's counts over 1, 1.5 and 2% were not taken.

5 Own checks
============

The own checks ran after the sign-off in the same ``make signoff``. The
activity check and the three BIST netlist checks stopped at elaboration,
because the chip bench now instantiates the output phase checker and their
file lists lacked it, and the macro wire checks could not read the trunk's
routes (``TAPER``). Both were mended (commits 340ec46 and the next) and run
again on this run's build folder.

=============================  ===============================================================
Check                          Result
=============================  ===============================================================
Clock from the pad, slow       2.413 to 2.740 ns, skew 0.327 ns, sink slew at most 0.117 ns
Clock from the pad, fast       1.034 to 1.205 ns, skew 0.171 ns, sink slew at most 0.047 ns
IR at 1.25 times, VDD / VSS    1.027% / 0.854%
BIST on the final netlist      pass, 10,251 cycles, no cell delays; stuck bit and bridge found
Activity checks                0 errors in nine runs, 15 of 15 planted faults found
Output phase                   pass, wrong phase found
Scan flush, reset check        pass, planted faults found
Floorplan and routed targets   pass, planted faults and a TopMetal1 wire found
Macro wires                    2 read words, 4.3 and 5.3 um; 348 of 348 stripes whole
=============================  ===============================================================

The clock figures of R04 were 2.538 to 2.967 ns (skew 0.430 ns) and 1.166
to 1.370 ns (0.204 ns), measured with a core buffer as the board's driver,
whose 2.1 ns edge at the pad the board's 1.0 ns edge now replaces. The tree
builder's tree on the closing floorplan, without the trunk (build/f2), read
2.499 to 2.796 ns and 0.297 ns at the clock tree stage against 2.768 to
3.016 ns and 0.248 ns with it; no routed figure of it was taken.

6 Cells that the layout adds
============================

The routed layout holds 47,673 standard cells against 37,156 in the
synthesized netlist (``make cell-kinds``). The table sorts the difference by
kind.

=======================  ========
Kind                     Cells
=======================  ========
Clock tree               1,532
Reset and scan trees     1,691
Repair buffers           7,836
Hold buffers             792
Antenna diodes           22
Ties                     1,144
Lock-up latches          6
Lock-up latch ties       5
Other                    5
Removed from synthesis   -2,516
=======================  ========

The repair buffers include the placer's and the routed repairs' buffers;
the removed cells are synthesis buffers that the trees and repairs replaced.
No logic cell was added or removed for size.

7 Open after this run
=====================

- Hold on ``status[1]`` at the fast corner, -0.052 ns.
- Two antenna ratios over 200 on turned-bank BIST address nets.
- Two read words jog 4.3 and 5.3 um onto flat banks' corners on Metal5
  (``check-macro-wires``); no read bus crosses a bank. The closing run's
  macro wire check could not read the trunk's routes (``TAPER``), which
  commit 340ec46 mended; the figure comes from the mended check on the same
  DEF.
- Global routing leaves one congested gcell, which the detailed router
  routes clean; the flow accepts up to five (``GRT_OVERFLOW_LIMIT``).
