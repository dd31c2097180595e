.. ============================================================================
.. r09_recovery_analysis.rst : cells, power and IR of release 1.1 by cause
.. ============================================================================

========================================
R09 Release 1.2: Analysis of Release 1.1
========================================

This run takes release 1.1's database of run R08 (commit 5e06a55) apart:
every cell that the layout added, the power by group and the IR rise of
run R05. It then lays the patched RTL out in trials to global routing, to
measure what the rules do not require. The figures set release 1.2's
targets in specification section 20. The scripts are ``tools/cell_origin.py``
(``make report-cells``), ``scripts/power_groups.py`` (``make report-power``)
and ``scripts/via_stacks.py``, on the commits of this record.

1 Cells
=======

The layout of release 1.1 holds 47,519 standard cells against 37,266 at
synthesis. It takes 2,933 out, turns 29,746 into scan flops or other sizes
and adds 13,186. The repair cells are the largest group, and the placement
step inserted most of them.

===============  ======  =========  ======  =========  ======  ======  =====
Step             Added   Area um2   Repair  Clock      Trees   Hold    Ties
===============  ======  =========  ======  =========  ======  ======  =====
Scan                 11        211       0          0       0       0      5
Placement         7,660     60,307   5,593          0   1,691       0    376
Clock tree        4,061     61,786   1,830      1,537       0     694      0
Global routing      316      2,500     316          0       0       0      0
Routing, repair     133      1,193       8          0       0     101      0
ECO stage           925     11,634      95          0       0      35     51
===============  ======  =========  ======  =========  ======  ======  =====

Of the rest, 80 are synthesized cells under new names, 22 antenna diodes,
6 lock-up latches and 797 the ECO's own cells and trees. The placement log
(its lines are in the tools' README, section 7) gives 49,168 um2 of repair
inside the timing-driven placement, 1,144 tie cells added and then 391 slew
and 69 capacitance violations.

The timing-driven placement repaired slew and capacitance while the cells
were still spread (overflow 0.3 and 0.18) and kept 5,925 ``rebuffer``
cells, 4,731 of which remain. The repair after placement then found only
391 slew and 69 capacitance violations. One tie-high cell drives the reset
pins of 2,872 flops without a reset through 604 of these buffers. The setup
repair after the clock tree took out 2,519 buffers, among them about 700 of
the reset and scan trees, and global routing then found 509 nets over the
fanout limit.

2 Power and IR
==============

Sign-off's 150.35 mW of the virus detection phase holds 95.01 mW of macros,
27.67 mW of registers, 14.64 mW of clock network and 2.54 mW of repair
cells; the 4,731 placement buffers draw 1.98 mW.

Full rail via stacks (``scripts/via_stacks.py --columns max``) on release
1.1's DEF, with the same power, give this drop at 1.25 times the virus
power. They take back the whole rise of the worst drop since run R04.

=====  ===================  ==================  =========
Rail   Two columns (R08)    Full stacks         Change
=====  ===================  ==================  =========
VDD    12.39 mV, 1.032%     10.46 mV, 0.871%    -1.93 mV
VSS    10.35 mV, 0.863%     8.57 mV, 0.714%     -1.78 mV
=====  ===================  ==================  =========

The mean drop falls by only 0.47 and 0.43 mV. Sign-off reads VDD 0.826% and
0.697% at the virus power. Full stacks overlap the signal wires of Metal2 to
Metal5 under the straps, so the result is an IR measurement only, and
release 1.2 keeps two columns.

3 Trials of the patched RTL
===========================

Each trial synthesizes the patched RTL and places it to global routing on
release 1.0's floorplan. The reference keeps release 1.0's settings.

=======================================  =======  =========  ========  =========
Trial                                    Cells    Area um2   Setup ns  Congested
=======================================  =======  =========  ========  =========
Reference, release 1.0's settings        47,232   883,600    +0.75     2
Placement keeps the repair at 0.18 only  47,347   883,756    +0.68     2
Placement without repair                 46,243   876,638    +0.52     6
The same, synthesis buffers taken out    45,901   870,834    +0.69     7
The same, routability-driven placement   46,478   878,324    +0.50     7
=======================================  =======  =========  ========  =========

A lower price of period in area for the placement left the repair at 0.18
as it was (36,625 against 36,699 um2), since that repair answers slew and
capacitance, not timing.

Setup is the core clock's worst slack at global routing by the layout's
own reading. Without the placement repair the cells fall by 1,331 and the
area by 12,766 um2 against the reference, at +0.69 ns. Of these, 192 cells
and 1,081 um2 are the constant reset net, whose 575 buffers become 383 tie
cells. The trial's 7 congested gcells lie where single nets cross a bank's
edge; the limit of the flow is 5. Sharing tie cells on macro pins was tried
with the router's own command, which merged none.

4 Not run
=========

No trial was routed for this record; release 1.2's routed attempts are in
run R10. The power of the trials was not measured, and the power of the
placement repair is taken from release 1.1's per-instance figures.
