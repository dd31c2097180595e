.. ============================================================================
.. r15_release_1_4_2.rst : core ring on TopMetal2, drop at the slow corner
.. ============================================================================

===============================================================
R15 Release 1.4.2: Core Ring on TopMetal2, Drop at Slow Corner
===============================================================

These are development runs made at 8 threads on 2026-12-26, in clones of
one build folder: releases 1.3, 1.4 and 1.4.1 were laid out again from
commit 15ce1f0 on an empty folder (DEF digests ``126f7a7e...`` and
``48daca66...`` as in runs R13 and R14), releases 1.0, 1.1 and 1.2 were
rebuilt by ``make rebuild-earlier`` to run R11's digests, and release 1.4.2
was made and signed off with the scripts of commit d984833. No
``make signoff`` of the whole project was run.

Run R17 (run record R17) later took the ring stage's cut stacks out whole
and put the fill on one lattice, and signed releases 1.4.2 and 1.4.3 off
again with the kit's extra rules; this run's DEF digests, GDS and DRC are
those of the scripts before.

1 Power and drop at the slow corner
===================================

The requirements set every target at the slow corner (1.08 V, 125 C). The
``[power]`` tables named no corner, so sign-off took power and drop at the
typical corner and applied its 1.6% to 1.20 V, and the own check held the
drop at 1.25 times the virus power to 2% of 1.20 V, 24.0 mV, where the
target is 2% of 1.08 V, 21.6 mV. Commit a83e412 sets ``corner =
"slow_1p08V_125C"`` in every configuration, prices the history macros'
unread cycles from the slow view (55.8793 pJ a read, 5.89 mW a macro at
115 MHz and 6.40 mW at 125 MHz) and holds the own check to 1.08 V. Sign-off
states the drop against the corner's supply::

    bdp_chip_125-r141: power_mw=130.18 ir_drop_pct=0.8709 ir_drop_mv=9.406

Each configuration's power and drop were taken again on its own layout with
``signoff run CONFIG --only power,ir --record``, and the own check was run
on the voltages.

=================  =====  ==========  ===========  ===================  ===========
Release            Grade  Power, typ  Power, slow  IR x 1.25, VDD, VSS  Sign-off IR
=================  =====  ==========  ===========  ===================  ===========
1.0                115    149.99 mW   122.34 mW    1.049%, 0.870%       0.839%
1.1                115    150.35 mW   122.64 mW    1.055%, 0.880%       0.844%
1.2                115    147.89 mW   120.69 mW    1.039%, 0.852%       0.832%
1.3                125    159.61 mW   130.17 mW    1.089%, 0.870%       0.871%
1.3                115    147.21 mW   120.08 mW    1.003%, 0.802%       0.803%
1.4, 1.4.1         125    159.61 mW   130.18 mW    1.089%, 0.870%       0.871%
1.4, 1.4.1         115    147.22 mW   120.08 mW    1.004%, 0.803%       0.803%
=================  =====  ==========  ===========  ===================  ===========

Power falls by about 18% at the slow corner and drop in millivolts by about
10%, so the drop as a share of the lower supply rises by one to two
hundredths of a percent. Every release stays within 2% per rail and within
sign-off's 1.6%. The bounds carried at 115 MHz were release 1.1's drop on
the old basis (VDD 1.032%, VSS 0.863%); on the new basis release 1.1 reads
VDD 11.40 mV (1.055%) and VSS 9.50 mV (0.880%), which commit d984833 makes
the bounds. The power goals, derived from typical power, are kept and now
bind less (specification 21.5).

The own check's planted fault sets one cell's VDD pin to a drop of 22 mV at
1.25 times the power. Against 2% of 1.20 V it would pass. Against 1.08 V::

    MISS VDD: 22.00 mV (2.037%) at ANTENNA_1/VDD (2336.4, 1772.8), over 21.60 mV
    ir: drop scaled by 1.25, limit 2.0% of 1.08 V, 1 rails missed

The check now also refuses pin voltages above its supply, which an
analysis at another supply would give.

2 The core ring
===============

The grid stage drew the core ring with ``-layers {TopMetal1 TopMetal2}``,
one layer for each direction, so the east and west sides of both rings lay
on TopMetal1 in every release since 1.0. No check read the ring's layers.

A first attempt gave the ring stage one layer (TopMetal2 for all sides) on
release 1.0's floorplan database. The grid tool then left out 76 of the 78
level TopMetal2 straps and pad connections of each net, since each would
cross the other net's side on the same layer, and its connectivity check
failed on both nets with about 1,000 unconnected rail pieces. The ring was
therefore redrawn by a script on release 1.4.1's routed DEF, with the
crossings of specification 15.3 made by hand.

==========================================  =====
Step (``release_1_4_2/flow/ring.tcl``)      Count
==========================================  =====
Sides moved from TopMetal1 to TopMetal2     4
TopVia2 arrays onto the old sides removed   173
VSS strap ends cut back from the VDD side   44
VDD straps bridged under the VSS side       27
VSS pad connections moved to TopMetal1      48
Followpin stacks landed                     573
Followpin stacks on a bridge of their net   66
Followpin stacks cut at TopVia1             133
Rail pieces without a cell or feed removed  77
TopMetal2 shapes of the supply ports        143
==========================================  =====

The first sign-off of the result failed one routing item::

    fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 333.520 393.655 um

The grid stage had made every TopMetal2 shape of the grid a port shape of
its net, and the ports still held the old VSS pad connections and strap
ends across the new VDD side. Commit 0dd7cd0 writes each supply port again
from the TopMetal2 shapes as they stand, keeping its bond pad shapes.
Routing, grid and frozen then passed on the new DEF.

The components, nets and pins of signal nets in the DEF are byte-identical
to release 1.4.1's. The routed target check with the ring's layers passed on
release 1.4.2 and failed on release 1.4.1 as it must::

    ok   ring: VDD and VSS rings on TopMetal2 on all four sides
    MISS ring: VDD east side on TopMetal1 at (2642.76 331.88) (2652.76 2654.32)
    MISS ring: VDD west side on TopMetal1 at (328.52 331.88) (338.52 2654.32)
    MISS ring: VSS east side on TopMetal1 at (2627.76 346.88) (2637.76 2639.32)
    MISS ring: VSS west side on TopMetal1 at (343.52 346.88) (353.52 2639.32)
    ring check on release 1.4.1: failed as it must, on its four TopMetal1 sides

3 Sign-off of release 1.4.2
===========================

``make r142-signoff-grades SIGNOFF_FLAGS=--record`` laid the ring stage,
the GDS and both grades' sign-offs with their own checks. The routed DEF
has the MD5 ``262bd107c83513f60fbb5f48710dbbed``. Both sign-offs passed
every check but one goal::

    fail nets_rerouted: 2 (at most 0)
    SIGNOFF FAIL bdp_chip_125-r142 (not signed off): 29 passed; failed: goals

The count of rerouted nets takes the supply nets, and the two are VDD and
VSS; the DEF's NETS section is release 1.4.1's byte for byte. The goal is 2
from commit 6bd6b01, and both configurations were signed off again on the
same layout with ``signoff run CONFIG -D flow=r142/flow --record``::

    PASS  routing      5 of 5 items passed, 1024 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 2564 s
        note: not counted: 1140 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS bdp_chip_125-r142: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bdp_chip-r142: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  =====================  =====================  =====================
Figure                             Bound (125 / 115)      125 MHz                115 MHz
=================================  =====================  =====================  =====================
Sign-off                           PASS                   PASS, 30 passed                PASS, 30 passed
Placed cells, cell area            49,000, 903,100 um2    47,439, 878,663 um2    47,439, 878,663 um2
Cells added, removed, moved        0, 0, 0                0, 0, 0                0, 0, 0
Cells resized                      0                      0                      0
Rerouted nets                      2 (VDD, VSS)           2                      2
Power, slow corner                 -- / 150.20 mW         130.18 mW              120.08 mW
Setup, func and bist               +0.05 / +0.745 ns      +0.104 ns              +0.804 ns
Hold, every mode and corner        +0.05 ns               +0.062 ns              +0.062 ns
IR at virus power, sign-off        1.6%                   0.863%, 9.32 mV        0.796%, 8.59 mV
=================================  =====================  =====================  =====================

Release 1.4.2's drop against release 1.4.1's on the same basis, from the
own check on sign-off's pin voltages:

=========  ====================  ====================  ====================  ====================
Rail       1.4.1, 125 MHz        1.4.2, 125 MHz        1.4.1, 115 MHz        1.4.2, 115 MHz
=========  ====================  ====================  ====================  ====================
VDD worst  11.76 mV, 1.089%      11.65 mV, 1.079%      10.84 mV, 1.004%      10.74 mV, 0.995%
VDD mean   9.24 mV               9.09 mV               8.53 mV               8.39 mV
VSS worst  9.40 mV, 0.870%       8.98 mV, 0.832%       8.67 mV, 0.803%       8.28 mV, 0.767%
VSS mean   7.40 mV               7.08 mV               6.83 mV               6.53 mV
=========  ====================  ====================  ====================  ====================

The own checks whose inputs the change touches were also run on their own,
on the same build, while the grades' lists ran::

    ir: drop scaled by 1.25, limit 2.0% of 1.08 V, 0 rails missed                         (125 MHz)
    ir: drop scaled by 1.25, limit 2.0% of 1.08 V, VDD 1.055%, VSS 0.880%, 0 rails missed (115 MHz)
    IR check on the bad input: failed as it must, at ANTENNA_1/VDD                        (both grades)
    ring check on release 1.4.1: failed as it must, on its four TopMetal1 sides
    gds layers: 57 layers, 22 changed, 0 outside the allowed set, 0 library cells differ: PASS
    power_mw 130.181 130.181 0.000 all (checked); macro_power_mw 83.789 (12 x 6.40 mW added)

Against release 1.4.1's GDS, the base layers, their labels and all 77
library cells are the same. Metal1 to Metal5 and Via1 to TopVia1 change by
the 77 rail pieces and their stacks (77 polygons on Metal1, 154 cuts on each
of Via1 and Via2) and the fill around them; TopMetal1, TopVia2 and TopMetal2
change at the ring, and TopMetal2's pin shapes and four labels follow the
supply ports.

The grades' lists of own checks ran on after the first sign-offs, whose
only miss was the goal above, and every step passed: 49 and the views at
125 MHz, 23 and the views at 115 MHz. Among them are the runs with routed
delays (BIST, planted SRAM faults, and the core reset without a reset
window at both corners), the reset paths to the status pins (none), the
budgets, the ring check on release 1.4.1 and the GDS comparison. The make
ended with exit status 2 on the first sign-offs' goal alone::

    check-reset-clock-sdf-slow pass     494 s
    check-reset-clock-sdf-fast pass     410 s
    check-reset-pins       pass      29 s
    check-ring-before      pass       4 s
    check-gds-layers       pass      91 s
    views                  pass      52 s

4 Not run
=========

- ``make signoff`` of the whole project, and ``signoff run --release`` on
  the configurations of releases 1.4 to 1.4.2.
- Releases 1.0 to 1.4.1 were analysed again for power and drop alone; their
  other sign-off figures stand from runs R11, R13 and R14.
- The power goals were not derived again at the slow corner.
