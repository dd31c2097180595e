.. ============================================================================
.. r10_release_1_2.rst : release 1.2, the area and power recovery layout
.. ============================================================================

==========================================
R10 Release 1.2: Area and Power Recovery
==========================================

This run rebuilt releases 1.0 and 1.1 and laid out release 1.2 from a fresh
clone of commit 5cec8ec with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads. Releases 1.0 and 1.1 came out byte
for byte as in run R08. Release 1.2 meets its cell and area goals and every
sign-off check but one goal: it draws 151.06 mW against 150.11 mW, and so
stays recorded but not released; release 1.1 remains the signed-off
release.

1 Attempts
==========

Each attempt was judged at placement and global routing first, on the
paths, the congested gcells and the picture, and then routed. The
figures are the layout's own (cells, area) and sign-off's where the
attempt was signed off.

=====================================  =======  =========  ========  ========  =============
Attempt                                Cells    Area um2   Power mW  Setup ns  Hold ns
=====================================  =======  =========  ========  ========  =============
Release 1.1 (R08)                      47,519   885,919    150.35    +0.563    +0.064
1: placement repair at overflow 0.18   47,552   885,670    --        +0.689 s  +0.056 s
2: no placement repair, recovery       46,653   873,060    151.06    +0.551    +0.060
3: 2 with clock leaves sized down      46,751   863,823    147.42    +0.500    +0.042 (slow)
Goals (specification 20.5)             46,690   878,352    150.11    +0.50     +0.05
=====================================  =======  =========  ========  ========  =============

An ``s`` marks the last stage's reading of sign-off's parasitics, where no
sign-off was run.

- Attempt 1 keeps the timing-driven placement's repair at overflow 0.18 and
  drops the one at 0.3. That repair kept 5,146 ``rebuffer`` cells, as many
  as before, so the layout recovered nothing.
- Attempt 2 leaves placement without repair, takes the 1,909 synthesis
  buffers out ahead of it, keeps release 1.1's out_clk divider and buffer
  sites, gives global routing 100 rounds of overflow removal, mends only the
  hold ends that miss the margin after the clock tree, and in the last stage
  repairs setup to +0.50 ns on sign-off's reading and sizes 1,535 cells down
  above it. It meets the cell and area goals. Its clock tree holds 1,624
  clock cells against 1,581 and draws 0.52 mW more, and the registers' clock
  pins 0.22 mW more, so the power rises by 0.71 mW.
- Attempt 3 sizes 1,205 of the 1,206 clock leaf buffers from sg13g2_buf_8
  down to sg13g2_buf_4 ahead of the routed repair: the clock network falls
  from 15.16 to 11.62 mW. The routed repair then found hold short by up to
  0.478 ns at 730 ends and added 98 hold buffers net, which misses the cell
  goal by 61, and sign-off reads hold at the slow corner +0.042 ns, under
  the bound of +0.05.

Two trials stopped at global routing, over the flow's limit of 5 congested
gcells: attempt 2 with a hold margin of 0.05 ns after the clock tree (465
hold buffers there instead of 924; 6 gcells), and attempt 2 with
sg13g2_buf_4 in the tree builder's list (11 gcells). The congested gcells
lie where single nets meet a bank's edge or crowd the column beside a turned
bank. Release 1.2 is attempt 2, which ``make signoff`` builds; attempt 3 is
``CLOCK_LEAF_SLEW=0.30`` on a fresh build folder.

2 Cells before and after
========================

The table compares the cells that the layout adds to the synthesized
netlist in release 1.1 and release 1.2 (``make report-cells``).

===============================  ================  ================
Cells                            Release 1.1       Release 1.2
===============================  ================  ================
Synthesized                      37,266            37,266
Taken out by the layout          2,933             1,979
Added: clock tree                1,537             1,580
Added: reset and scan trees      1,691             1,674
Added: hold buffers              830               1,120
Added: repair cells              7,842             6,208
Added: ties                      381               764
Added: ECO cells                 797               0
Added: diodes, lock-up latches   28                20
Added: renamed netlist cells     80                0
Placed standard cells            47,519            46,653
Cell area                        885,919 um2       873,060 um2
===============================  ================  ================

The repair cells by the step that inserted them:

==================  ============  ============
Step                Release 1.1   Release 1.2
==================  ============  ============
Placement           5,593         3,795
Clock tree          1,830         2,143
Global routing      316           253
Routed repairs      8             17
ECO stage           95            0
Total               7,842         6,208
==================  ============  ============

The placement's repair now runs once the cells stand where they stay, on
the constant reset net too, whose 575 buffers became 383 tie cells. The
hold buffers rose by 290: after the clock tree 1,327 ends missed the 0.1 ns
margin (684 in release 1.0), and the repair put 939 buffers there, most of
them ahead of scan data and register data inputs. The last stage sized
1,535 cells down and 68 up.

3 Power before and after
========================

Sign-off's power of the virus detection phase by group (``make
report-power``), in mW:

==================  ============  ============  ========
Group               Release 1.1   Release 1.2   Change
==================  ============  ============  ========
Macros              95.014        95.014        0.000
Registers           27.665        27.885        +0.220
Clock network       14.637        15.159        +0.522
Logic               6.269         6.350         +0.081
Pads                4.140         4.140         0.000
Repair cells        2.538         2.403         -0.135
Hold buffers        0.038         0.107         +0.069
ECO cells           0.048         0.000         -0.048
All                 150.349       151.059       +0.710
==================  ============  ============  ========

The repair cells save 0.135 mW, but the clock network of the new placement
holds 1,624 cells against 1,581 and its internal power rises by 0.42 mW,
and the registers' outputs switch 0.21 mW more.

4 Sign-off
==========

The run's three verdicts:

.. code-block:: text

   SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdp_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN bdp_chip-r12 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Releases 1.0 and 1.1 came out with R08's DEF digests (``d650f434...`` and
``3e856790...``) and its figures. Release 1.2's ``12_eco.def`` has MD5
``aff9a8e8...``, as in the development build of its second attempt.

The table gives release 1.2's margins against release 1.1 (specification
20.6). The output windows come from ``make report-windows`` and the clock
and IR rows from the own checks, on sign-off's parasitics of the run.

=====================================  ==================  ==================  =========
Figure                                 Release 1.1 (R08)   Release 1.2 (R10)   Bound
=====================================  ==================  ==================  =========
Setup, func and bist, slow             +0.563 ns           +0.551 ns           met
Hold, worst of all modes and corners   +0.064 ns           +0.060 ns           met
Output bus setup, slow                 +1.259 ns           +0.982 ns           missed
Output bus hold, fast                  +7.833 ns           +8.018 ns           met
Status pins setup, slow                +0.587 ns           +0.617 ns           met
Status pins hold, fast                 +0.186 ns           +0.189 ns           met
Receive bus hold, slow                 +0.064 ns           +0.071 ns           met
Ring output hold, slow                 +5.156 ns           +5.205 ns           met
Core clock insertion, slow             2.436 to 2.775 ns   2.554 to 2.964 ns   missed
Core clock skew, slow                  0.339 ns            0.410 ns            missed
IR at 1.25 x virus power, VDD          1.032%              1.062%              missed
IR at 1.25 x virus power, VSS          0.863%              0.870%              missed
IR at virus power, sign-off, VDD       0.826%              0.849%              missed
``core_clk`` to ``out_clk`` pin, slow  7.108 ns            6.656 ns
Wire length                            4,809 mm            4,269 mm
=====================================  ==================  ==================  =========

The new clock tree is the common cause. Its latest sink, a lane register
in the east pods, arrives 0.19 ns later than release 1.1's latest, which
takes the skew and the insertion over their bounds. The out_clk divider
keeps its site, but its leaf of the new tree clocks it earlier: the
forwarded clock reaches its pin 0.45 ns sooner after the core clock pin,
which takes the output bus's setup down by 0.28 ns. The tree draws 0.52 mW
more, and its buffers stand where the drop is worst.

Correction (run R11): the divider's clock pin is clocked as in release 1.1
(2.612 against 2.600 ns at the slow corner). The 0.45 ns lie after the
divider: release 1.1's divider output net had a slew of 0.89 ns and
release 1.2's 0.33 ns.

5 Own checks
============

Every own check passed on release 1.2 in the same run (49 steps):

===================================  ============================================
Check                                Release 1.2 (R10)
===================================  ============================================
Clock from the pad (slow, fast)      2.554 to 2.964 ns, skew 0.410 ns; 1.124 to
                                     1.316 ns, skew 0.192 ns; tree slew 0.356
                                     and 0.201 ns
IR at 1.25 x virus power             VDD 12.74 mV (1.062%), VSS 10.44 mV
                                     (0.870%); 221 VDD instances over 1%
BIST, final netlist                  18,443 cycles, passes
BIST, routed delays, slow and fast   passes; 45,964 cells annotated, every entry
                                     applied, 0 real timing violations
Planted SRAM faults                  all four found on the RTL; mask faults and
                                     edge pattern found with delays at both
                                     corners
Core resets, routed delays           pass at both corners: 246,124 and 246,106
                                     phases, none short, shortest 8.319 and
                                     8.307 ns; 0 real timing violations
Scan flush                           8 chains of 975 and 976 flops flushed
Reset unknowns, output phase         pass; 1,027 frame output changes, 0 wrong
Macro wires                          0 read words over a macro; 50 nets
                                     (20.5 mm); 348 of 348 stripes whole
Placed and routed targets            6 of 6 each
Lane accumulate loop (report-paths)  3.208 ns of slack
===================================  ============================================

6 Release run
=============

``signoff run signoff/bdp_chip_r12.toml -D flow=r12/flow --release`` on the
run's build folder ends as it must with a goal open, the record compared::

    SIGNOFF FAIL bdp_chip-r12 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Release 1.1 stays the signed-off release.

7 Not run
=========

- Attempt 3 was judged by a partial sign-off (power, clocks, slack,
  electrical, ir) on a development build, not by a whole run.
- No attempt moved the clock tree's latest sinks or the rail via stacks, so
  the margins missed in section 4 stand as listed.
- The trials that stopped at global routing were not routed.
