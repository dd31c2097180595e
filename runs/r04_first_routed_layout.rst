.. ============================================================================
.. r04_first_routed_layout.rst : first routed layout, GDS and whole sign-off
.. ============================================================================

==================================
R04 First Routed Layout and GDS
==================================

This run took the chip from the netlist to a routed, filled GDS with seal
ring, and ran the whole sign-off on it. It was made with
``make FLOW_OUT=build/flow3 RESULTS_DIR=build/flow3 final gds`` at 8 threads
from commit d7de190, on the RTL of commit a18422f, and signed off with
``signoff run signoff/bdp_chip.toml -D flow=flow3 --record`` at commit
dff7a74, whose layout files are those of d7de190.

1 Cause of the overflow in R03
==============================

R03 overflowed in 11,641 gcells. Its congestion map showed the overflow in
vertical columns at the spine and the side bands, level with the bank rows.
The banks block Metal1 to Metal4, so a wire can pass a bank row only in the
spine, the side bands and the 20 um gaps beside the turned banks. The tree
report of R03 gave the main cause: with the unit fences closed, the tree
builder could place no buffer inside the pod channels, and put all 1,031
leaf buffers into the spine and bands.

==================================  ==========  ==========  ===========  ============
Trial, from the same placement      Overflow    Skew (ns)   Max (ns)     Clock wire
==================================  ==========  ==========  ===========  ============
Fences closed (R03)                 11,641      0.77        3.69         1.57 m
Fences opened for the tree          3,315       0.36        3.03         0.24 m
and Metal2 adjustment 0.4           2,089       0.34        3.46         --
and gate and control fenced         1,737       0.38        3.51         --
and spine 185 um, Metal2 0.2        4           0.33        3.66         --
this run: Metal2, Metal4 at 0      0           0.39        3.54         --
==================================  ==========  ==========  ===========  ============

Splitting each lane between the two channels of its column (solver and far
word in the south channel) raised the overflow to 11,105, because the
placer had already kept the nets between the channels short, and was not
kept. The tree's slew aim of 0.15 ns brought the insertion from 3.66 to
3.20 ns, with skew from 0.33 to 0.44 ns, and this run bounds the tree's skew
at 0.25 ns. A bound on the distance between tree buffers made the insertion
worse (4.2 to 4.9 ns). Skew and insertion in the table are the tree step's
estimates from the port, before routing.

2 Results
=========

The table gives the slow-corner setup and fast-corner hold in func mode, as
the flow reads them with both corners loaded, so the forwarded output clock
mixes the corners there. Bist mode reads the same.

=============  =================  ================  ===========================
Stage          Setup WNS / TNS    Hold WNS / TNS    Other
=============  =================  ================  ===========================
Placement      -1.664 / --        --                tracker, control region
Clock tree     +0.003 / 0         -0.855 / -10.53   skew 0.393 ns (estimate)
Global route   -0.166 / -0.989    -0.590 / -6.198   0 congested gcells
Detailed route --                 --                1 marker, 432 antenna, then 0
Final (ECO)    +0.014 / 0         -0.681 / -7.562   0 markers, 0 antenna
=============  =================  ================  ===========================

The hold misses of the flow are all on ``out_data``, ``out_valid`` and
``out_last`` against the forwarded clock, which the sign-off judges one
corner at a time. The first detailed route closed with one Metal2 spacing
marker, so the router's own antenna cure did not run. Diodes and a second
route cleared both.

The timing repair on the routed design stopped twice with an internal error
of the router while it looked for room in the top row of the core. The
final stage now keeps new cells out of the top three rows while it repairs,
and leaves design repair (slew, load, fanout) out.

3 Sign-off
==========

The whole sign-off ran on this layout and its GDS in all four modes at the
slow, typical and fast corners (``--record`` wrote ``runs/signoff.csv``). It
ended as below.

.. code-block:: text

   PASS  crossings    18 of 18 items passed
   OPEN  electrical   8 of 37 items passed
   OPEN  slack        72 of 78 items passed
   PASS  clocks       32 of 32 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   PASS  lvs          25 of 25 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
                coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL bdp_chip (not signed off): 25 passed; failed: drc, record;
   open: routing, slack, electrical

The slack check read the following worst slacks. Every hold miss in func and
bist is on the output bus against the forwarded clock.

=========  ========  ===========  ===========  ===========
Mode       Check     Slow (ns)    Typical      Fast
=========  ========  ===========  ===========  ===========
func       setup     +0.032       +0.567       +0.851
func       hold      -0.939       -0.767       -0.632
bist       setup     +0.032       +0.567       +0.851
bist       hold      -0.939       -0.767       -0.632
shift      setup     +17.644      +18.416      +18.906
shift      hold      +0.105       +0.073       +0.028
capture    setup     +17.644      +18.416      +18.906
capture    hold      +0.104       +0.074       +0.028
=========  ========  ===========  ===========  ===========

The power check ran the workload run over the virus ping's detection phase
(771,240 to 825,207 ns of the run) at the typical corner: 151.0 mW, of which
95.0 mW is in the macros. That includes the read power that the virus does
not draw (design review R3). A history read takes 68.8967 pJ at ``A_CLK`` in
the typical view (``A_MEN`` and ``A_REN`` high, ``A_WEN`` low), 7.92 mW at
115 MHz for a read in every cycle. At 2 lanes a bank is read once in twelve
cycles, so the eleven unread cycles add 7.92 x 11/12 = 7.26 mW to each of the
twelve banks (``[power] macro_mw``).

The static drop at that power is 0.697% (8.36 mV) at its worst. The project's
IR script scales each pin's drop by 1.25 and holds it to 2% of 1.2 V.

======  =========  =========  ==================================
Rail    Worst      Share      Worst instance
======  =========  =========  ==================================
VDD     10.46 mV   0.871%     ``clkbuf_leaf_0__01011_``
VSS     8.79 mV    0.732%     ``clkbuf_3_0__f__01016_``
======  =========  =========  ==================================

Its maps are kept as the maps before any fix (``doc/images/ir_before_VDD.png``
and ``ir_before_VSS.png``); no fix was needed for the drop.

The own clock check read, from the pad, 2.538 to 2.967 ns with 0.430 ns of
skew at the slow corner and 1.166 to 1.370 ns with 0.204 ns at the fast one,
in every mode, against 3.5 and 0.6 ns. The BIST passed on the final netlist
in 17 s, and the scan flush passed through all eight chains.

The Metal2 density miss came from the fill, which kept 0.5 um from drawn
metal and 1.2 um between its own shapes, while the routing fills Metal2
densely enough that few such shapes fit. The fill now keeps the PDK's least
spacings (0.42 and 0.6 um), with Metal2 shapes upright. On the same layout
(commit 4ed2882) Metal2 reads 37.5% of the die and at least 27.7% in every
800 um window, and ``signoff run --only drc`` passes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1699 s
           note: not counted: 1140 markers inside black boxes, where a bond pad
                 meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

4 Open after this run
=====================

- 589 signal nets run on Metal5 over the banks, 151 mm in all, most of them
  over the turned banks (R1 asks for none). With Metal5 closed over every
  macro, global routing overflowed in 3,406 gcells: the vertical crossings
  of the bank rows between the south band and the south pods take the
  20 um gaps beside the turned banks and detour over them.
- The extracted clock insertion counts from the pad. Measured from the
  ``core_clk`` port it includes 2.1 ns of the board driver's edge into the
  pad and its bond pad (1.9 pF).
- The core clock tree is built by the tree builder; its trunk is not placed
  in the reserved sites by script (none of its cells landed there).
