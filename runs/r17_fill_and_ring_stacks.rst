.. ============================================================================
.. r17_fill_and_ring_stacks.rst : front-end fill and the ring's cut stacks
.. ============================================================================

==============================================================
R17 Front-End Fill and the Ring's Cut Stacks, Extra Rules On
==============================================================

These are development runs made at 8 threads on 2026-12-27, in a clone
whose build folder was empty at the start. The chain rebuilt releases 1.3,
1.4 and 1.4.1 to their DEF digests (``126f7a7e...``, ``48daca66...`` and
``14a72528...``, as in runs R13 and R14), then made releases 1.4.2 and 1.4.3
again and streamed every GDS with the scripts of commit 702a8e9, under the
sign-off configurations of commit 13fb5e8. No ``make signoff`` of the whole
project was run.

1 Faults
========

The GDS of commit 3cd33d8 breaks two rules of the kit's maximal deck (its
extra rules), which sign-off did not show, since every configuration left
the extra rules out, as sign-off does by default for a design of over
10,000 cells.

- **GFil.j** (GatPoly fill beyond Activ fill, 0.18 um) in the GDS of every
  release. The fill placed Activ squares (3.4 um at a 4.6 x 4.8 um pitch)
  and GatPoly bars (5.0 x 1.4 um at 6.0 x 2.5 um) on lattices of their own,
  so bars crossed squares wherever both fitted. A KLayout enclosure check of
  the merged fill layers of release 1.4's GDS, made with the fill of commit
  3cd33d8, finds 17,356 edge pairs under 0.18 um and 240,519 um2 of overlap.
- **M5.d** (least Metal5 area, 0.144 um2) in releases 1.4.2 and 1.4.3. The
  ring stage cut the TopVia1 of 133 followpin stacks near a bridge of the
  other net and left their Via1 to Via4. 77 of them went with their rails,
  which had no other feed; each of the other 56 ended in a bare Via4 pad of
  0.7 x 0.2 um on Metal5.
  The router's checker had counted the same 56 pads as minimum-area
  markers, which the held route of run R16 set apart (commit 9c2c427).

The whole maximal deck in one flat KLayout run on release 1.4's old GDS
outgrew the machine's memory after 45 minutes and was stopped by the
kernel; sign-off runs the deck in six parts.

2 Mends
=======

- **Fill (commit f3cf798).** Activ and GatPoly fill share a 4.6 x 5.4 um
  lattice. Each cell holds an Activ square at (0.15, 0) um and a 3.7 x
  1.4 um GatPoly bar at (0, 3.7) um, 0.3 um from the square below and the
  one above, and 0.9 um from the next bar (GFil.c asks 0.8 um). No GatPoly
  fill can cross or touch Activ fill.
- **Ring stage (commit 876c252).** A stack cut at TopVia1 goes whole, Via1 to
  Via4 with its fill patches, and its rail stays. The stage stops where such
  a stack meets another wire of its net on Metal2 to Metal5, where the
  count taken out differs from the count cut, and where any via is left
  under a cut TopVia1.
- **Held route (commit 702a8e9).** Every router marker stops the stage
  again.
- **Sign-off (commit 13fb5e8).** Every configuration sets
  ``extra_rules = true``.

On release 1.4's merged GDS the fill holds 41,201 Activ squares and 44,030
GatPoly bars (46,413 and 69,537 before), no GatPoly fill overlaps Activ
fill, and the enclosure check finds no pair. The density deck reads::

    Activ      Density % = 36.38%  [Min = 35.00%,  Max = 55.00%]    (37.06% before)
    GatPoly    Density % = 16.60%  [Min = 15.00%]                   (19.51% before)

The other layers' densities are unchanged. The ring stage on release
1.4.1's DEF reports::

    ring: rail stacks: 573 landed, 66 on a bridge, 133 cut at TopVia1
    ring: 133 stacks cut at TopVia1 taken out whole (532 vias below TopVia1)
    ring: 77 rail pieces without a cell or a feed taken out with their stacks

Release 1.4.2's DEF has the MD5 ``24375c94f1e0ef3035d72c5fd1d81231``
(``262bd107...`` in run R15). Release 1.4.3's ECO on it routed the same
wiring as in run R16, its held route reads ``held: router violations 0``,
and its DEF has the MD5 ``8b8676a63d07094780b0776bcb22ed35``
(``0b69d72e...`` in run R16).

3 Sign-off
==========

Releases 1.4.2 and 1.4.3 were signed off at both grades with the extra
rules (``make r142-signoff-grades`` and ``make r143-signoff-grades`` with
``SIGNOFF_FLAGS=--record``). Sign-off's DRC ran the kit's main deck and its
maximal deck in six parts, 61 to 63 minutes on each grade with two grades
side by side; the part that holds GFil.j took 46 minutes on one core. On
release 1.4.3 at 125 MHz::

    PASS  frozen       10 of 10 items passed, 312 s
    PASS  slack        78 of 78 items passed, 454 s
    PASS  lvs          25 of 25 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 3639 s
            note: not counted: 1140 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS bdp_chip_125-r143: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bdp_chip-r143: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bdp_chip-r142: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bdp_chip_125-r142: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  =====================  ===============  ===============  ===============  ===============
Figure                             Bound (125 / 115)      1.4.2, 125 MHz   1.4.2, 115 MHz   1.4.3, 125 MHz   1.4.3, 115 MHz
=================================  =====================  ===============  ===============  ===============  ===============
Sign-off                           PASS                   PASS, 30 passed  PASS, 30 passed  PASS, 30 passed  PASS, 30 passed
DRC markers, extra rules included  0                      0                0                0                0
Cells added, removed, moved        0, 0, 0                0, 0, 0          0, 0, 0          0, 0, 0          0, 0, 0
Rerouted nets                      2 (1.4.2), 13 (1.4.3)  2                2                13               13
Power, slow corner                 -- / 150.20 mW         130.18 mW        120.08 mW        130.18 mW        120.09 mW
Setup, func and bist               +0.05 / +0.745 ns      +0.104 ns        +0.804 ns        +0.099 ns        +0.799 ns
Hold, every mode and corner        +0.05 ns               +0.062 ns        +0.062 ns        +0.060 ns        +0.060 ns
=================================  =====================  ===============  ===============  ===============  ===============

Every figure equals run R15's for release 1.4.2 and run R16's for release
1.4.3, and ``--record`` left ``runs/signoff.csv`` as it was. Release 1.4.2
at 125 MHz was signed off alone (section 5), its DRC in 53 minutes.

Sign-off's DRC alone (``--only drc`` with its own ``--out``, extra rules
included) judged the new GDS of releases 1.3, 1.4 and 1.4.1, whose DEFs keep
their digests, on one configuration each, since both grades of a release
read the same GDS::

    bdp_chip_125-r14   PASS  drc          3 of 3 items passed, 2845 s
    bdp_chip-r141      PASS  drc          3 of 3 items passed, 2765 s
    bdp_chip_125-r13   PASS  drc          3 of 3 items passed, 2640 s
    each with: note: not counted: 1140 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

Such a run ends in ``SIGNOFF PARTIAL``, not a sign-off: releases 1.3, 1.4
and 1.4.1 were not signed off whole on the new GDS. Releases 1.0 to 1.2
were not rebuilt; their GDS, made again from this checkout, would carry the
new fill and has not been judged with the extra rules.

4 Own checks
============

The grades' lists of own checks ran after the sign-offs, and every step
passed: on release 1.4.2, 49 and the views at 125 MHz and 23 and the views
at 115 MHz; on release 1.4.3, 51 and the views at 125 MHz and 23 and the
views at 115 MHz (the views again alone, section 5). Among them are the
ring check on release 1.4.1 (failed on its four TopMetal1 sides as it must),
the ECO's planted fault and rule check, and the GDS comparisons with their
planted faults::

    check-ring-before      pass       3 s
    eco-bist-end-bad       pass       0 s
    eco-bist-end-drc       pass      68 s
    gds layers: 57 layers, 22 changed, 0 outside the allowed set, 0 library cells differ: PASS    (1.4.2 against 1.4.1)
    gds layers: 57 layers, 10 changed, 0 outside the allowed set, 0 library cells differ: PASS    (1.4.3 against 1.4.2)

Both comparisons find the Activ and GatPoly fill the same, so releases 1.4.1
to 1.4.3 share one front-end fill. The drop at 1.25 times the virus power
is run R15's and R16's to the hundredth of a millivolt:

=========  ====================  ====================
Rail       125 MHz               115 MHz
=========  ====================  ====================
VDD worst  11.65 mV, 1.079%      10.74 mV, 0.995%
VSS worst  8.98 mV, 0.832%       8.28 mV, 0.767%
=========  ====================  ====================

The table holds for releases 1.4.2 and 1.4.3 alike, since the 532 vias
taken out fed no wire above their rails.

5 Run slips
===========

- Two sign-offs in their DRC together hold about 44 GB of the machine's
  47 GB. Beside release 1.4.3's own checks and release 1.4.2's two
  sign-offs, the kernel stopped three processes for want of memory: the
  first sign-off of release 1.4.2 at 125 MHz, the layout session of release
  1.4.3's 115 MHz views, and the flat maximal-deck run of section 1. The
  views were made again alone (``make RELEASE=1.4.3 GRADE=115 views``,
  exit 0), and release 1.4.2 was signed off again at 125 MHz alone with its
  own checks (``make RELEASE=1.4.2 GRADE=125 signoff-layout``).
- The second clone's chain made release 1.3's ECO stage again, to the same
  DEF digest, where the first clone had left it up to date.
