.. ============================================================================
.. r06_signoff_pass.rst : layout with the last-changes stage, whole sign-off
.. ============================================================================

=====================
R06 Sign-off Pass
=====================

This run rebuilt the chip from a fresh clone of commit 50b9088 with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads: the
synthesis, the layout to the GDS with seal ring and fill, the whole sign-off
in all four modes at the slow, typical and fast corners, the project's own
checks and the hand-off views. The release run
(``signoff run signoff/bdp_chip.toml --release``) then ran on the same build
folder. Figures in this record come from these runs unless a line says
otherwise.

1 Causes and fixes since R05
============================

R05 left three misses, all on the routed layout, and each had one cause that
lay between the flow's own reading of the layout and sign-off's.

**Hold on status[1].** The routed repair timed hold with 0.1 ns in hand and
read +0.100 ns on ``status[1]``; sign-off read -0.052 ns. Sign-off scales the
extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one
(the ``C_UNIT`` of its corner SPEF files) and leaves the board-side pad nets
unextracted, so that an output pad drives its 5 pF board load alone. The
flow's extraction added 1.6 pF of pad metal to each of those nets, which
slowed the pad and hid 0.1 ns of hold. The new last stage ``eco``
(``flow/eco.tcl``) writes the extraction in both of sign-off's forms, reads
them into the slow and fast scenes of every mode and repairs hold there with
0.05 ns in hand. On that reading ``status[1]`` stood at -0.119 ns, 67 ps below
sign-off's figure, so the margin is on the safe side. The repair mends only
the ends that miss the margin (``tools/eco_hold.tcl``): 7 hold buffers on six
status and BIST flag outputs. Padding every end near the margin as well
took 293 buffers and lowered sign-off's setup slack from +0.553 to +0.385 ns
on the core reset tree, in a trial on the R05 layout.

**Two antenna ratios.** The router's antenna check counts a net into a
memory macro's address pin from Metal3 on, the layer on which the macro's
LEF gives the gate area, and so passed the two nets that sign-off's check
(OpenROAD's) found at 206.9 and 275.7 (``tools/README.rst``, Known faults).
The make rule before ``eco`` runs OpenROAD's check on the routed DEF
(``flow/antenna_check.tcl``); ``eco`` puts an ``sg13g2_antennanp`` beside
each pin it names and routes the net again.

**Two read words on bank corners.** Two lane nets that carry registered read
words jogged 4.3 and 5.3 um onto the corners of ``u_hist_1`` and ``u_hist_9``
on Metal5. The macro wire check now writes a keep-out box for each read
word over a macro (its wires there, 5 um round them, inside the part of the
macro that counts); ``eco`` closes Metal5 over each box and routes the word
and the six control nets that had Metal5 in the boxes again.

2 Stages
========

The flow's own figures, func mode, setup at the slow corner and hold at the
fast one. Up to ``final`` they are those of R05, since the scripts of those
stages did not change; ``eco`` reads sign-off's form of the extraction.

==============  =================  ================  ====================================
Stage           Setup WNS / TNS    Hold WNS / TNS    Other
==============  =================  ================  ====================================
Placement       -1.932 / --        --                capture within 43.3 um of pins
Clock tree      +0.550 / 0         -0.045 / -0.134   --
Global route    +0.496 / 0         -0.212 / -2.807   1 congested gcell, 0 limit misses
Final           +0.773 / 0         +0.100 / 0        0 markers, 0 antennas, 0 limit misses
Eco, before     +0.501 / 0         -0.118 / -0.128   sign-off's form of the extraction
Eco, after      +0.501 / 0         +0.067 / 0        9 cells added (7 hold, 2 diodes), 1 resized,
                                                     8 nets routed again, 0 markers
==============  =================  ================  ====================================

3 Sign-off
==========

The whole run ended as below (excerpt of ``build/signoff_checks/signoff.log``).

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   figures: ... power_mw=149.99 period_ns=8.695 setup_slack_ns=0.55266
            hold_slack_ns=0.065159 ...
   SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The worst slack of each mode and corner, from the sign-off's timing reports:

=========  ========  ===========  ===========  ===========
Mode       Check     Slow (ns)    Typical      Fast
=========  ========  ===========  ===========  ===========
func       setup     +0.553       +1.104       +1.193
func       hold      +0.065       +0.129       +0.075
bist       setup     +0.553       +1.104       +1.193
bist       hold      +0.065       +0.129       +0.075
shift      setup     +16.926      +17.699      +18.193
shift      hold      +0.184       +0.129       +0.075
capture    setup     +16.926      +17.699      +18.193
capture    hold      +0.184       +0.129       +0.075
=========  ========  ===========  ===========  ===========

Setup TNS is 0 in every mode and corner. The windows at the output pins
come from ``make report-windows`` (``flow/report_windows.tcl``, func mode
alone, on this run's sign-off SPEF files). The script was written after the
run and ran on its build folder; it is part of ``make signoff`` from the
next commit on. Its frame-output slacks equal the sign-off's own reports to
0.5 ps.

=========================================  =====================================
Window at the pins                         R06
=========================================  =====================================
Frame outputs, setup to ``out_clk``, slow  +0.908 ns over the 7.0 ns asked
Frame outputs, hold after ``out_clk``,      +8.034 ns
fast
Status and flag outputs, hold, fast        +0.142 ns at least (``obs[3]``)
Status and flag outputs, setup, slow       +0.687 ns at least (``obs[1]``)
``core_clk`` pin to ``out_clk`` pin        6.48 ns slow, 2.72 ns fast
=========================================  =====================================

4 Power and IR drop
===================

The power check ran the virus ping's detection phase (771,240 to
825,207 ns of the workload run) at the typical corner: 150.0 mW, of which
95.0 mW is in the macros (their typical view), 14.6 mW in the clock network
and 4.1 mW in the pads. The sign-off drop at that power is 0.821% (9.86 mV).

The drop at 1.25 times that power (``check-ir``) is the same as in R05; the
last stage's nine cells did not move it.

======  ==================================  ================
Rail    R06                                 Over 1 / 1.5 / 2%
======  ==================================  ================
VDD     12.32 mV (1.027%),                  71 / 0 / 0
        ``clkbuf_0_clock_trunk_3_net`` at
        (1144.3, 1522.9), the north tap
VSS     10.25 mV (0.854%),                  0 / 0 / 0
        ``clkbuf_3_2__f__01012_`` at
        (1872.9, 1497.2)
======  ==================================  ================

5 Own checks
============

All own checks passed in the same ``make signoff``, each also on its planted
fault.

=============================  ===============================================================
Check                          Result
=============================  ===============================================================
Clock from the pad, slow       2.413 to 2.740 ns, skew 0.327 ns, sink slew at most 0.116 ns
Clock from the pad, fast       1.034 to 1.205 ns, skew 0.171 ns, sink slew at most 0.047 ns
IR at 1.25 times, VDD / VSS    1.027% / 0.854%
BIST on the final netlist      pass, 10,251 cycles, no cell delays; stuck bit and bridge found
Activity checks                0 errors in nine runs; planted faults found
Output phase                   pass, wrong phase found
Scan flush, reset check        pass, planted faults found
Floorplan and routed targets   pass, planted faults and a TopMetal1 wire found
Macro wires                    0 read words; 51 nets over macros (49 control, 2 clock,
                               8,505 um); 348 of 348 stripes whole; planted faults found
Budgeted paths (flow's RC)     accumulate loop +2.844 ns, tracker +1.871 ns
=============================  ===============================================================

6 Cells that the layout adds
============================

The routed layout holds 47,682 standard cells against 37,156 in the
synthesized netlist by ``make cell-kinds`` (sign-off counts 37,232 at
synthesis, its own way).

=======================  ========
Kind                     Cells
=======================  ========
Clock tree               1,532
Reset and scan trees     1,691
Repair buffers           7,836
Hold buffers             799
Antenna diodes           24
Ties                     1,144
Lock-up latches          6
Lock-up latch ties       5
Other                    5
Removed from synthesis   -2,516
=======================  ========

Against R05, the last stage added 7 hold buffers and 2 diodes; cell area is
881,044 um2 and utilization 56.2%.

7 Release
=========

``signoff run signoff/bdp_chip.toml -D flow=flow --release --out
build/signoff_release`` ran on the same build folder after the run, on
2026-12-24. Excerpt:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 752 s
           note: survivor 5 (all): rtl/bdp_framer.sv:110: u_core.u_framer.clock_enable stuck at 1
           ... seven survivors in all, the extra activity bench not counted at a release
   PASS  lvs          25 of 25 items passed, 1500 s
   PASS  drc          3 of 3 items passed, 1728 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1140 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bdp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

8 Open after this run
=====================

- Global routing leaves one congested gcell, which the detailed router
  routes clean; the flow accepts up to five (``GRT_OVERFLOW_LIMIT``).
- The flow's own routed repair still reads the nominal extraction; only the
  last stage reads sign-off's form of it.
