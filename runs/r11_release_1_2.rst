.. ============================================================================
.. r11_release_1_2.rst : release 1.2 with its clock tree tuned, signed off
.. ============================================================================

==============================================
R11 Release 1.2: Clock Tree Tuned, Signed Off
==============================================

This run rebuilt releases 1.0 and 1.1 and laid out release 1.2 from a fresh
clone of commit 9e9283f with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads, and then ran ``signoff run
signoff/bdp_chip_r12.toml -D flow=r12/flow --release`` on its build folder.
Releases 1.0 and 1.1 came out byte for byte as in run R08. Release 1.2 met
its three goals and every margin of specification 20.6, and its routed DEF
(``12_eco.def``, MD5 ``c9528f96...``) equals that of the last development
trial, G below.

1 Changes and trials
====================

Run R10's release 1.2 missed the power goal and five margins of release
1.1. Its sign-off's parasitics traced every miss to the clock tree
(specification 20.7):

- The latest sinks, lane registers behind two clock gates, had one or two
  buffer levels more than release 1.1's, with single-load buffers among
  them; the main tree was 0.17 ns later throughout.
- The 1,206 leaf buffers, all sg13g2_buf_8, drew 9.5 mW.
- The out_clk divider's clock pin was clocked as in release 1.1 (2.612
  against 2.600 ns). R10's record blamed that pin; the difference lay after
  the divider instead. Release 1.1's divider output net, nine pins and
  unbuffered, had a slew of 0.89 ns and a clock-to-output of 0.93 ns;
  release 1.2's has 0.33 ns and 0.54 ns, so the forwarded clock came 0.45
  ns sooner.

Each trial was laid out on a development build from release 1.2's placement
of R10 and judged by a partial sign-off (placement, parasitics, slack,
electrical, power, ir) and the own clock, output window and IR checks on
its parasitics.

=====================================  ========  =======  ==========  ========  ========  ================  =========
Trial                                  Power mW  Cells    Area um2    Setup ns  Hold ns   Insertion, skew   IR 1.25x
=====================================  ========  =======  ==========  ========  ========  ================  =========
R10, release 1.2                       151.06    46,653   873,060     +0.551    +0.060    2.964, 0.410      1.062%
A: first tuning, all leaves, dlygate   147.35    46,483   861,110     +0.570    +0.002    2.863, 0.340      1.032%
   sd1 ahead of the out_clk buffer
B: core tree only, sd3, leaves 30 ps   148.23    46,445   863,435     +0.521    +0.056    2.931, 0.381      1.055%
   short of the latest sink
F: tail cut 0.14 ns, all leaves, nets  147.88    46,506   862,555     +0.520    +0.041    2.864, 0.337      1.016%
   through congested gcells rerouted
G: F with the receive bus delay cells  147.88    46,509   862,598     +0.521    +0.060    2.864, 0.337      1.016%
Goals and bounds                       150.11    46,690   878,352     +0.50     +0.05     2.9, 0.40         1.032%
=====================================  ========  =======  ==========  ========  ========  ================  =========

- Trial A sized down the receive and ring trees' leaves too; their
  registers capture ports, and the receive bus's hold at the slow corner
  fell to +0.002 ns. Its dlygate4sd1 ahead of the out_clk buffer brought the
  output bus's setup to +1.125 ns, short of 1.159.
- Trial B left those trees alone and took sg13g2_dlygate4sd3_1 (output bus
  +1.366 ns), but kept 189 leaves whose sinks lay within 30 ps of the
  latest at their size: the latest sink signed off at 2.931 ns, pod 1's
  bank sample registers, which the placement's parasitics read 0.14 ns
  later than sign-off where they read most sinks 0.27 ns later, and the
  drop rose to 1.055%.
- Two trials stopped at global routing: sizing leaves and inner buffers
  together left only 114 of 1,338 down and 13 congested gcells; leaves
  first and inner buffers second left 6. Routing the nets through the
  congested gcells once more with every other route standing took those 6
  to 1, and became part of the global route stage.
- Trial F cut the tail by 0.14 ns on the placement's parasitics (47 moves,
  21 buffers sized up, 18 buffers taken out) and sized 1,009 of 1,073 leaves
  and 22 of 238 inner buffers down. Its global route left 10 congested
  gcells and 5 after the second routing. It held every bound but one: the
  receive bus's hold at the slow corner, +0.041 ns, which the last stage
  read as +0.15 ns.
- Trial G adds a delay cell ahead of each receive bus end that the last
  stage reads under 0.20 ns at the slow corner: three ends, +0.145 ns at
  sign-off. Trial G is commit 9e9283f, which this run rebuilt.

2 Cells before and after
========================

The table compares the cells that the layout adds to the synthesized
netlist (``make report-cells``; see section 7 for its first run).

===============================  ================  ================  ================
Cells                            Release 1.1       Release 1.2 R10   Release 1.2 R11
===============================  ================  ================  ================
Synthesized                      37,266            37,266            37,266
Taken out by the layout          2,933             1,979             1,980
Added: clock tree                1,537             1,580             1,562
Added: reset and scan trees      1,691             1,674             1,675
Added: hold buffers              830               1,120             966
Added: repair cells              7,842             6,208             6,235
Added: ties                      381               764               764
Added: ECO cells                 797               0                 4
Added: diodes, lock-up latches   28                20                16
Added: out_clk delay cell        --                --                1
Added: renamed netlist cells     80                0                 0
Placed standard cells            47,519            46,653            46,509
Cell area                        885,919 um2       873,060 um2       862,598 um2
===============================  ================  ================  ================

The clock tree holds 1,031 sg13g2_buf_4, 426 sg13g2_buf_8 and 105
sg13g2_buf_16 (R10: 1,580 cells, nearly all sg13g2_buf_8 at the leaves).
The last stage's four cells are the three receive bus delay cells and one
diode. The repair cells by the step that inserted them:

==================  ============  ============  ============
Step                Release 1.1   1.2 R10       1.2 R11
==================  ============  ============  ============
Placement           5,593         3,795         3,804
Clock tree          1,830         2,143         2,193
Global routing      316           253           227
Routed repairs      8             17            8
ECO stage           95            0             3
Total               7,842         6,208         6,235
==================  ============  ============  ============

3 Power before and after
========================

Sign-off's power of the virus detection phase by group (``make
report-power``), in mW:

==================  ============  ============  ============  ========
Group               Release 1.1   1.2 R10       1.2 R11       R11-R10
==================  ============  ============  ============  ========
Macros              95.014        95.014        95.014        0.000
Registers           27.665        27.885        27.784        -0.101
Clock network       14.637        15.159        12.095        -3.064
Logic               6.269         6.350         6.351         +0.001
Pads                4.140         4.140         4.141         +0.001
Repair cells        2.538         2.403         2.446         +0.043
Hold buffers        0.038         0.107         0.054         -0.053
ECO cells           0.048         0.000         0.000         0.000
All                 150.349       151.059       147.885       -3.174
==================  ============  ============  ============  ========

The sized-down tree buffers take the clock network 3.06 mW below R10's and
2.54 mW below release 1.1's, which more than pays for the new placement.

4 Sign-off
==========

The run's three verdicts:

.. code-block:: text

   SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdp_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bdp_chip-r12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Releases 1.0 and 1.1 came out with R08's DEF digests (``d650f434...`` and
``3e856790...``) and its figures. Release 1.2's figures by sign-off:
46,509 placed cells, 862,598 um2 of cell area, 147.88 mW, 4,285 mm of wire,
+0.521 ns of setup and +0.060 ns of hold.

The table gives release 1.2's margins against release 1.1 (specification
20.6). The output windows come from ``make report-windows``, the clock and
IR rows from the own checks, and the receive bus and ring hold from the
sign-off's parasitics of the run, read one corner at a time.

=====================================  ==================  ==================  ==================  =========
Figure                                 Release 1.1 (R08)   Release 1.2 (R10)   Release 1.2 (R11)   Bound
=====================================  ==================  ==================  ==================  =========
Setup, func and bist, slow             +0.563 ns           +0.551 ns           +0.521 ns           met
Hold, worst of all modes and corners   +0.064 ns           +0.060 ns           +0.060 ns           met
Output bus setup, slow                 +1.259 ns           +0.982 ns           +1.443 ns           met
Output bus hold, fast                  +7.833 ns           +8.018 ns           +7.776 ns           met
Status pins setup, slow                +0.587 ns           +0.617 ns           +0.757 ns           met
Status pins hold, fast                 +0.186 ns           +0.189 ns           +0.172 ns           met
Receive bus hold, slow                 +0.064 ns           +0.071 ns           +0.145 ns           met
Ring output hold, slow                 +5.156 ns           +5.205 ns           +5.21 ns            met
Core clock insertion, slow             2.436 to 2.775 ns   2.554 to 2.964 ns   2.526 to 2.864 ns   met
Core clock skew, slow                  0.339 ns            0.410 ns            0.337 ns            met
IR at 1.25 x virus power, VDD          1.032%              1.062%              1.016%              met
IR at 1.25 x virus power, VSS          0.863%              0.870%              0.834%              met
IR at virus power, sign-off, VDD       0.826%              0.849%              0.813%              met
``core_clk`` to ``out_clk`` pin, slow  7.108 ns            6.656 ns            7.177 ns
Wire length                            4,809 mm            4,269 mm            4,285 mm
=====================================  ==================  ==================  ==================  =========

The latest sink at the slow corner is pod 1's ``bank_sample[25]`` at 2.864
ns, the earliest a lane register at 2.526 ns. The drop's worst pin at 1.25
times the virus power lies in the channel between the east banks' middle
rows, at (1803.8, 1522.9), as in R10, 0.55 mV lower (12.19 mV).

5 Own checks
============

Every own check on release 1.0 (35 steps) and release 1.1 (48 steps)
passed. On release 1.2, 48 of its 49 steps passed in the run; the cell
count (``report-cells``) failed, as section 7 says.

===================================  ============================================
Check                                Release 1.2 (R11)
===================================  ============================================
Clock from the pad (slow, fast)      2.526 to 2.864 ns, skew 0.337 ns; 1.113 to
                                     1.262 ns, skew 0.149 ns; tree slew 0.374
                                     and 0.218 ns
IR at 1.25 x virus power             VDD 12.19 mV (1.016%), VSS 10.01 mV
                                     (0.834%); 114 VDD instances over 1%;
                                     0.20 and 0.34 mV below release 1.1
BIST, final netlist                  18,443 cycles, passes
BIST, routed delays, slow and fast   passes, 18,444 cycles; 45,823 cells
                                     annotated, every entry applied, 0 real
                                     timing violations
Planted SRAM faults                  all four found on the RTL; mask faults and
                                     edge pattern found with delays at both
                                     corners
Core resets, routed delays           pass at both corners: 246,124 and 246,106
                                     phases, none short, shortest 8.370 and
                                     8.325 ns; 0 real timing violations
Scan flush                           8 chains flushed
Reset unknowns, output phase         pass; 16 control outputs known; 1,027
                                     frame output changes, 0 wrong
Macro wires                          0 read words over a macro; 55 nets
                                     (25.8 mm); 348 of 348 stripes whole
Placed and routed targets            6 of 6 each
Lane accumulate loop (report-paths)  3.699 ns of slack
===================================  ============================================

The shortest out_clk phases with delays, 8.370 ns slow and 8.325 ns fast,
are 51 and 18 ps longer than R10's (8.319 and 8.307 ns), with the delay
cell ahead of the out_clk buffer; which phase is the shortest was not
traced.

6 Release run
=============

``signoff run signoff/bdp_chip_r12.toml -D flow=r12/flow --release`` on the
run's build folder passed with the record compared::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bdp_chip-r12: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is the current release. Releases 1.0 and 1.1 stay signed off.

7 Not run
=========

- ``make report-cells`` failed in the run: the last stage's setup repair
  ended 3 ps short of its +0.50 ns aim on its own reading and said so,
  with a second message on the free area, and the cell count stops on any
  repair message that it does not read (``tools/cell_origin.py`` lists
  those that it reads). Commit 982e47a reads both, and
  ``make RELEASE=1.2 report-cells`` then passed on the run's build folder;
  section 2 gives its tables. ``make signoff`` therefore ended with exit
  status 2 on this one step, after all three sign-offs had passed. Sign-off
  read the same setup as +0.521 ns.
- The trials of section 1 were judged by partial sign-offs (placement,
  parasitics, slack, electrical, power, ir) and the own clock, window and
  IR checks on development builds, not by whole runs; trial G's DEF equals
  this run's.
- The clock tuning's tail step stops where no single move or size brings
  the latest sink earlier without taking another sink before the earliest:
  672 sinks were left as built. A move of two levels, or a change of the
  tree builder's own levels, was not tried.
- The rail via stacks stay at two columns of cuts (specification 20.2).
