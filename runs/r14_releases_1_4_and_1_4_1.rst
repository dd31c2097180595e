.. ============================================================================
.. r14_releases_1_4_and_1_4_1.rst : spare cells and the first metal-only ECO
.. ============================================================================

==============================================================
R14 Releases 1.4 and 1.4.1: Spare Cells and a Metal-Only ECO
==============================================================

These are the development runs of releases 1.4 and 1.4.1 (specification
22), made at 8 threads on 2026-12-25 and 2026-12-26. Release 1.3 was rebuilt
from commit 6ad0b98 on an empty build folder. Release 1.4 was laid into its
fill space and signed off at both grades with its own checks at commit
4f6b9be, and its DEF (MD5 ``48daca6679201e0d9372135da24a6bfe``) is the same
at commit 6b5c1d4. Release 1.4.1 was made on it and signed off at both
grades at commit 6b5c1d4, in a copy of the same build folder. The release
run, ``make signoff`` once from a fresh clone of one commit, is not part of
this record.

1 Release 1.3 from one commit
=============================

Run R13 was made from commit 2e2093f with 18a105d pulled in while its
layouts ran, and a comment of ``release_1_3/config.mk`` changed after it.
Every release 1.3 stage hashes that file, so a build of commit 6ad0b98 on an
empty build folder laid release 1.3 out again from synthesis. Its routed DEF
has the MD5 ``126f7a7eb6929759a4d92bb4283733a3``, the digest of run R13, and
the file is byte-identical to R13's: the stamps redo a stage when the text
of its inputs changes, but a comment changes no setting, and the layout is
deterministic at 8 threads. The digest now stands beside those of releases
1.0 to 1.2 (``R13_DEF_MD5``), and ``make RELEASE=1.3 release-digest`` checks
it.

2 Release 1.4: spare groups
===========================

The spare stage reads release 1.3's routed database, places one group of 17
cells in the free fill space nearest the centre of each of 11 x 11 squares
(205.7 x 205.5 um), routes the new tie nets with every other wire held and
splices them into release 1.3's DEF. Four attempts led to the layout.

==============================================  ======  =========  ========  ==========================
Attempt                                         Groups  Farthest   Markers   Cause of the next change
                                                        register
==============================================  ======  =========  ========  ==========================
A: fill space only                              109     153.5 um   5,843     shorts to routed Metal1
B: clear of routed Metal1 and Metal2            84      314.7 um   0         Metal2 crosses the rows
C: clear of Metal1, via gap 0.7 um on Metal2    101     234.9 um   2         two pins short on Metal2
D: via gap 0.9 um, groups may spread            109     184.5 um   0         --
==============================================  ======  =========  ========  ==========================

In attempt A the groups took fill space under routed Metal1 and the vias on
it, and the new cells shorted to 5,843 held shapes. Keeping every cell clear
of all wiring on Metal1 and Metal2 (B) routed clean but found room in only
84 squares, since vertical Metal2 crosses the rows of the pods' channels
every few microns. Attempt D keeps cells 0.48 um clear of Metal1 and asks
for a gap of 0.9 um in the Metal2 over each pin, lets a crowded square's
group spread to 40 um from its flop, then into the squares around, and last
to 80 um, and leaves the 12 squares over the turned banks empty. Sign-off
then found the spare flops' clock pins undriven, which are now tied low, and
release 1.4.1's frozen count took the unloaded tie-high cells as absent
(section 3), so each tie-high cell now drives its group's buffer.

===========================================  ==================  ==================
Figure                                       Release 1.3 (R13)   Release 1.4 (R14)
===========================================  ==================  ==================
Placed cells                                 45,586              47,439
Cell area                                    857,106 um2         878,663 um2
Fill cells                                   155,712             155,373
Spare groups, cells                          --                  109, 1,853
Spare area, share of cell area               --                  21,557 um2, 2.5%
Nets                                         46,512              47,057
Registers beyond 150 um of a group           --                  10 of 7,848
Power at 125 / 115 MHz                       159.61 / 147.21 mW  159.61 / 147.22 mW
Setup at 125 / 115 MHz, slow                 +0.108 / +0.808 ns  +0.106 / +0.806 ns
Hold, worst                                  +0.062 ns           +0.063 ns
Router markers                               0                   0
===========================================  ==================  ==================

The groups and their squares are listed in the stage's report
(``build/r14/flow/spares/spares.rpt``), which begins:

::

    reach: groups span 98.7 um at most (cell to centre, Manhattan); a centre lies 139.4 um at most from its square's centre
    reach: 7848 registers, farthest 184.5 um from a group's centre (u_core/g_lane[1].u_lane/u_solve/div_r[33]$_DFF_PN0_), 10 beyond 150 um
    group           grid_x    grid_y  centre_x  centre_y  cells
    spare_00_00     462.35    465.63    462.11    466.83     17

The held route of the 545 new nets (436 tie-low and 109 tie-high nets) ended
with 0 router markers, and the splice found every release 1.3 net entry
byte-identical. Sign-off's frozen check against release 1.3 passed with
nothing listed: it counts neither the groups nor the replaced fill as a
change (an exception that matches no change fails it, so the list of
replaced fill cells is kept in the stage's ``removed_fill.txt`` alone).

3 Release 1.4.1: the metal-only ECO
===================================

The edit ties the twelve registers' reset pins to the nearest spare
tie-high cell with a load to spare, and puts the nearest unused spare AND in
front of the data input of ``status[0]``, ``obs[4]``, ``obs[1]`` and
``obs[0]``, with the register's old reset net, a buffered copy of the core
reset synchronizer's output, on its second input. The move table
(``build/r141/flow/moves.txt``) gives each change:

::

    register                     pin      old_net              new_net            cell_used                 um
    u_core/status[0]$_DFF_PN0_   RESET_B  net46091             spare_05_06_high   spare_05_06_tiehi_0    110.1
    u_core/status[0]$_DFF_PN0_   A        spare_05_06_low_3    _02850_            spare_05_06_and2_0     127.0
    u_core/status[0]$_DFF_PN0_   B        spare_05_06_low_3    net46091           spare_05_06_and2_0     127.0
    u_core/status[0]$_DFF_PN0_   D        _02850_              spare_05_06_and    spare_05_06_and2_0     127.0
    u_core/obs[1]$_DFF_PN0_      RESET_B  tree_1_0_0_655_net   spare_05_03_high   spare_05_03_tiehi_0    100.3
    u_core/bist_done$_DFF_PN0_   RESET_B  tree_1_0_0_658_net   spare_05_01_high   spare_05_01_tiehi_0     57.7

The 32 touched nets fall into three kinds. The 11 tie-high nets that gained
reset pins and the 4 new AND outputs were routed anew. The 9 nets that only
lost pins (reset nets of tied registers and the ANDs' tie-low nets) kept
their wiring with the dead branches cut. The 8 nets that lost one pin and
gained another (the gated registers' old data and reset nets) kept their
wiring, and the new pin was reached by a branch routed to a piece of their
Metal2 to Metal4 wiring, since several of them run on Metal5. The router
rips up and reroutes a partly routed net, Metal5 and Via4 shapes among it,
which is why the branch is routed as a net of its own and merged afterwards.

=======================================  ===========================
Figure                                   Release 1.4.1 (R14)
=======================================  ===========================
Touched nets: routed, pruned, extended   15, 9, 8
Router markers                           0
Untouched nets byte-identical            46,931 of 46,931
Touched nets unchanged from Via4 up      32 of 32
New wiring                               Metal1 to Metal4 only
Rule check of the spliced DEF            13 markers, all in release 1.4
Floating wiring                          none
GDS layers changed                       10 of 57: Metal1 to Metal4 (with fill on Metal2 to Metal4), Via1 to Via3
=======================================  ===========================

OpenROAD's rule check finds 13 markers in release 1.4's DEF itself (11
Metal1 and Metal4 spacing, 1 Metal2 width), where the router and sign-off's
decks report none, and none on a touched net; the spliced DEF adds none.

The first ECO run cut the dead branch of ``tree_1_0_1_32_net`` through two
Metal5 hops and then restored the held shapes, which left two Via4 and
Metal5 pieces floating. Sign-off passed with them, but the layout tool's
extraction refused the layout, so the hand-off views and every run with
routed delays of release 1.4.1 stopped. A dead branch is now cut back to
its held shapes and no further (commit 6b5c1d4), so the hops stay joined to
the net by the Metal4 wiring from the junction, which ends open beyond
them.

4 Reset runs and reset paths
============================

Release 1.4's twelve pins clear through the registers' clear arc. With the
clear arcs timed on sign-off's slow SPEF at 125 MHz (``check-reset-pins``),
every pin has a path from the core reset synchronizer's last stage:

::

    pin          arrival ns     window
    status[0]        14.185     11.300
    status[1]        16.593     11.300
    status[3]        16.810     11.300
    obs[4]           13.566     11.300
    bist_done        14.704     11.300
    reset_pins: FAIL, 12 of 12 pins change at a reset through a flop's clear, 12 after the window

The same paths arrive 4.8 to 5.9 ns after the edge at the fast corner.

The reset run with routed delays and without the reset window
(``check-reset-clock-sdf-unwindowed-bad``) was expected to fail on release
1.4 at 125 MHz and the slow corner. It passed there: the bench takes a
change as launched by any of the last three core edges, and a clear 13.6 to
16.8 ns after the reset's edge lies 5.6 to 8.8 ns after the next edge,
inside that edge's window of 4.0 to 11.3 ns. It fails at the fast corner,
where the clears fall between two edges' windows:

::

    ERROR: .../bdp_chip_tb.sv:870: core output changed between core clock edges: status 00000 obs 00000 out_clk 1
    fast corner: 2 changes of the status pins outside the windows
    reset run without a reset window: failed on the status pins as it must

Release 1.3's configuration set the 125 MHz grade's slow windows with
``override``, which also dropped the reset window that the reset run hands
on, so run R13's slow reset run at 125 MHz ran without it and passed for
the same reason. Releases 1.4 and 1.4.1 pass the grade's windows on only
where the run gives none.

5 Releases 1.4 and 1.4.1 against their targets
==============================================

The table gives both releases at both grades against release 1.3's bounds
(specification 21.6 and 22.6). Slack is sign-off's, one corner at a time;
the windows, the clock and the IR are the own checks, release 1.4.1's from
its first check run, on the layout before commit 6b5c1d4, which differs only
in the dead branch of one reset net.

=================================  ====================  ==================  ==================  ==================  ==================
Figure                             Bound (125 / 115)     1.4 at 125 MHz      1.4 at 115 MHz      1.4.1 at 125 MHz    1.4.1 at 115 MHz
=================================  ====================  ==================  ==================  ==================  ==================
Placed cells                       49,000                47,439              47,439              47,439              47,439
Cell area                          903,100 um2           878,663 um2         878,663 um2         878,663 um2              878,663 um2
Power                              -- / 150.20 mW        159.61 mW           147.22 mW           159.61 mW              147.22 mW
Setup, slow                        +0.05 / +0.745 ns     +0.106 ns           +0.806 ns           +0.104 ns              +0.804 ns
Hold, worst                        +0.05 ns              +0.063 ns           +0.063 ns           +0.062 ns              +0.062 ns
Output bus setup, hold             0 / 1.159, 7.733 ns   +0.471, +7.039 ns   +1.166, +7.734 ns   +0.471, +7.039 ns   +1.166, +7.734 ns
Status setup, hold                 0 / 0.487, 0.086 ns   +0.106, +0.181 ns   +0.806, +0.176 ns   +0.103, +0.182 ns   +0.803, +0.177 ns
Receive bus hold, slow             +0.05 / -0.036 ns     +0.073 ns           +0.073 ns           +0.073 ns                +0.073 ns
Ring output hold, slow             0 / 5.056 ns          +5.189 ns           +5.189 ns           +5.189 ns              +5.189 ns
Core clock insertion, slow         2.9 ns                2.370 to 2.741 ns   same                2.370 to 2.742 ns   same
Core clock skew, slow, func        0.40 ns               0.372 ns            0.372 ns            0.372 ns            0.372 ns
IR at 1.25 x virus power           2% / 1.032%, 0.863%   1.079%, 0.856%      0.994%, 0.789%      1.079%, 0.856%      0.994%, 0.789%
=================================  ====================  ==================  ==================  ==================  ==================

Every bound is met. The spares and the ECO leave release 1.3's timing
within 5 ps, since every release 1.3 wire stays in place. The output bus at
115 MHz keeps 7 ps of setup and 1 ps of hold over release 1.2's bounds, and
hold everywhere +0.062 ns.

6 Sign-off
==========

Each configuration ran once with ``--record`` on the layouts above. Their
last lines (build/signoff/NAME/report.json):

::

    SIGNOFF PASS bdp_chip_125-r14: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... cell_area_um2=8.7866e+05 wire_length_um=4.2616e+06 power_mw=159.61 period_ns=8
             setup_slack_ns=0.10632 hold_slack_ns=0.06258 ...
    SIGNOFF PASS bdp_chip-r14: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=147.22 period_ns=8.695 setup_slack_ns=0.80632 hold_slack_ns=0.06258 ...
    SIGNOFF PASS bdp_chip_125-r141: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... cell_area_um2=8.7866e+05 wire_length_um=4.2635e+06 power_mw=159.61 period_ns=8
             setup_slack_ns=0.10369 hold_slack_ns=0.061944 ...
    SIGNOFF PASS bdp_chip-r141: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=147.22 period_ns=8.695 setup_slack_ns=0.80369 hold_slack_ns=0.061944 ...

Release 1.4.1's frozen check passed 10 of 10 items against release 1.4's
DEF with the base layers kept and Via4 to TopMetal2 held, and its goals 10
of 10: cells added, removed, moved and resized 0, and 32 nets rerouted
against the bound of 40. Its routed netlist is equivalent to the synthesis
of release 1.4.1's RTL (equiv, 6 of 6 items, scan_en and test_mode at 0).

Before the tie-high cells drove a load, release 1.4.1's run failed one goal:

::

    FAIL  goals        9 of 10 items passed, 0 s
            fail cells_added: 11 (at most 0)

The frozen check's lists of both layouts hold the same 203,515 cells in the
same places, and both netlists hold the 11 tie-high cells; the start
netlist wrote them without a connection (``sg13g2_tiehi
spare_05_06_tiehi_0 ();``), and such a cell was counted as absent. Release
1.4 now gives each tie-high cell its group's buffer as a load.

7 Own checks
============

The table gives each step of the grades' summaries with its time
(``build/r14/signoff_checks``, ``build/r14/grade_115/signoff_checks`` and
the same under ``build/r141``); ``signoff`` is the grade's whole sign-off.
Steps that follow the period run at both grades.

Release 1.4's checks all passed but the path report at 125 MHz, which found
no ``final.spef`` in release 1.4's folder; commit 6b5c1d4 writes it, and the
report then passed on the same DEF. Release 1.4.1's checks at commit 6b5c1d4
passed every step at 115 MHz, the reset runs with routed delays without the
reset window among them, and every step at 125 MHz up to the SRAM fault runs
with delays; the rest of the 125 MHz list was still running when this record
was written, and ``--`` marks a step that the grade does not run or one not
yet run. On the same layout, run apart: the GDS comparison with release 1.4
(pass, 10 of 57 layers changed, all allowed), the reset path check (pass, no
path; and fail on release 1.4 as it must), the rule check of the spliced DEF
(13 markers, none on a touched net or new) and the hand-off views of the 125
MHz grade (every corner written). Release 1.4.1's first check run, on the
layout before commit 6b5c1d4, passed the clock, IR, macro-wire, windows,
budget, power, reset path, rule check and GDS comparison steps, and stopped
the rest on its sources' folder and on the floating pieces of section 3.


==========================================  ================  ================  ================  ================
Step                                        1.4, 125 MHz      1.4, 115 MHz      1.4.1, 125 MHz    1.4.1, 115 MHz
==========================================  ================  ================  ================  ================
``signoff``                                 pass, 1937 s      pass, 1901 s      pass, 2063 s      pass, 2073 s
``flow-check-routed``                       pass, 4 s         --                pass, 3 s         --
``flow-check-routed-bad``                   pass, 4 s         --                pass, 5 s         --
``check-reset-x``                           pass, 0 s         --                pass, 0 s         --
``check-reset-x-bad``                       pass, 1 s         --                pass, 1 s         --
``check-output-phase``                      pass, 12 s        pass, 5 s         pass, 6 s         pass, 6 s
``check-output-phase-bad``                  pass, 9 s         pass, 5 s         pass, 6 s         pass, 5 s
``check-activity``                          pass, 361 s       --                pass, 181 s       --
``check-activity-bad``                      pass, 224 s       --                pass, 129 s       --
``check-scan-flush``                        pass, 12 s        --                pass, 3 s         --
``check-scan-flush-bad``                    pass, 8 s         --                pass, 3 s         --
``check-bist-netlist``                      pass, 44 s        --                pass, 20 s        --
``check-bist-netlist-bad``                  pass, 27 s        --                pass, 21 s        --
``check-bist-netlist-bridge-bad``           pass, 22 s        --                pass, 19 s        --
``check-bist-sdf-slow``                     pass, 286 s       pass, 383 s       pass, 193 s       pass, 175 s
``check-bist-sdf-fast``                     pass, 305 s       pass, 335 s       pass, 164 s       pass, 178 s
``check-bist-sdf-bad-slow``                 pass, 223 s       pass, 233 s       pass, 182 s       pass, 171 s
``check-bist-sdf-bad-fast``                 pass, 159 s       pass, 307 s       pass, 165 s       pass, 160 s
``check-bist-sdf-bridge-bad-slow``          pass, 185 s       pass, 220 s       pass, 179 s       pass, 176 s
``check-bist-sdf-bridge-bad-fast``          pass, 160 s       pass, 161 s       pass, 167 s       pass, 153 s
``check-bist-sdf-timing-bad``               pass, 162 s       pass, 157 s       pass, 155 s       pass, 170 s
``check-clock``                             pass, 26 s        --                pass, 26 s        --
``check-clock-bad``                         pass, 13 s        --                pass, 12 s        --
``check-ir``                                pass, 2 s         pass, 1 s         pass, 2 s         pass, 2 s
``check-ir-bad``                            pass, 1 s         pass, 2 s         pass, 2 s         pass, 1 s
``check-macro-wires``                       pass, 6 s         --                pass, 7 s         --
``check-macro-wires-bad``                   pass, 6 s         --                pass, 8 s         --
``check-macro-stripe-bad``                  pass, 20 s        --                pass, 23 s        --
``cell-kinds``                              pass, 1 s         --                pass, 1 s         --
``report-paths``                            FAIL, 0 s         --                pass, 7 s         --
``report-windows``                          pass, 1 s         pass, 1 s         pass, 1 s         pass, 1 s
``maps``                                    pass, 6 s         --                pass, 8 s         --
``check-sram-fault-rtl-mask_stuck1``        pass, 4 s         --                pass, 5 s         --
``check-sram-fault-rtl-mask_stuck0``        pass, 5 s         --                pass, 5 s         --
``check-sram-fault-rtl-edge_bridge``        pass, 4 s         --                pass, 4 s         --
``check-sram-fault-rtl-edge_pattern``       pass, 4 s         --                pass, 4 s         --
``check-sram-fault-sdf-mask_stuck1-slow``   pass, 170 s       pass, 180 s       pass, 164 s       pass, 176 s
``check-sram-fault-sdf-mask_stuck1-fast``   pass, 152 s       pass, 152 s       pass, 149 s       pass, 150 s
``check-sram-fault-sdf-mask_stuck0-slow``   pass, 158 s       pass, 155 s       pass, 171 s       pass, 169 s
``check-sram-fault-sdf-mask_stuck0-fast``   pass, 151 s       pass, 146 s       pass, 148 s       pass, 151 s
``check-sram-fault-sdf-edge_pattern-slow``  pass, 189 s       pass, 168 s       pass, 153 s       pass, 152 s
``check-sram-fault-sdf-edge_pattern-fast``  pass, 158 s       pass, 139 s       pass, 157 s       pass, 148 s
``check-reset-clock-sdf-slow``              pass, 239 s       pass, 225 s       --                pass, 222 s
``check-reset-clock-sdf-fast``              pass, 211 s       pass, 226 s       --                pass, 205 s
``report-ir-change``                        pass, 0 s         pass, 0 s         --                pass, 0 s
``report-power``                            pass, 3 s         pass, 3 s         --                pass, 3 s
``report-budgets``                          pass, 36 s        --                --                --
``check-reset-pins-bad``                    pass, 18 s        pass, 16 s        --                pass, 18 s
``check-reset-clock-sdf-unwindowed-bad``    pass, 990 s       --                --                --
``views``                                   pass, 63 s        pass, 23 s        --                pass, 21 s
``check-reset-pins``                        --                --                --                pass, 15 s
==========================================  ================  ================  ================  ================

8 Not run and left alone
========================

- **Release run.** ``make signoff`` from a fresh clone of one commit, which
  rebuilds releases 1.0 to 1.3 to their digests and builds, signs off and
  checks releases 1.4 and 1.4.1, was not run; nor were the release runs
  (``--release``) of the four configurations. The figures here come from
  development runs in one working tree, with 1.4's sign-off repeated after
  the tie-high change (commit 4f6b9be). ``make signoff-earlier`` was not
  run.
- **Must-fail case at the slow corner.** Release 1.4's reset run without
  the reset window passes at the slow corner (section 4); the case fails at
  the fast corner, and the reset path check fails on release 1.4 and passes
  on release 1.4.1 at both grades.
- **Spare reach.** Ten registers lie 150 to 185 um from a group. The group
  of square 06_05 spreads 98.7 um from its centre.
- **Held wiring.** A dead branch of ``tree_1_0_1_32_net`` stays from its
  junction to two held Metal5 hops and ends open on Metal4. OpenROAD's own
  rule check reads 13 markers in release 1.4's DEF that the router and
  sign-off do not.
- **Carried over from release 1.3**, unchanged by releases 1.4 and 1.4.1:
  the output bus at 115 MHz within 5 ps and 1 ps of release 1.2's bounds,
  hold at +0.062 ns against +0.05 ns, the test-mode skew of 0.404 ns, bank
  9's collar read at 0.769 ns of its 0.76 ns budget, and the known
  weaknesses of the release notes' section 11.
- **CI** passed on commit 00146fa from a clean clone with an empty home
  folder in 34 minutes, beside two sign-offs and two lanes of own checks
  (the bench and mutants took 23 of them).
