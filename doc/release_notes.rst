=========================
Durgan-BDP Release Notes
=========================

1 Releases
==========

Durgan-BDP (``bdp_chip``) is a full chip in IHP SG13G2 that returns one
bottom detection for each of 256 beams per ping of a multibeam echosounder.
Release 1.3 runs at 125 MHz, and its layout is also signed off at 115 MHz,
the speed of the earlier releases. The chip holds 14 SRAM macros and about
46,000 placed standard cells inside a 96-pad ring. It has had the four
releases below, each signed off by the run named. Release 1.3 is the
current release, and releases 1.0 to 1.2 stay signed off. Releases 1.4 to
1.4.3 (section 2) are signed off in development runs and not yet
released. Power and drop are taken at the slow corner, against 1.08 V, from
run R15 on; the figures of earlier runs in these notes were taken at the
typical corner against 1.20 V, and run record R15 gives every release on the
new basis.

=======  =======  =====  ==============================================================================
Release  Commit   Run    Content
=======  =======  =====  ==============================================================================
1.3      2e2093f  R13    release 1.1's function laid out anew at 125 MHz, signed off at 125 and 115 MHz
1.2      9e9283f  R11    release 1.1's function laid out anew to recover cells, area and power
1.1      5e06a55  R08    functional ECO on the routed database of release 1.0
1.0      50b9088  R06    first release, RTL frozen at a18422f
=======  =======  =====  ==============================================================================

``make signoff`` rebuilds all three releases from a clean checkout, as
section 8 describes. Run R11 (run record R11) is ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 9e9283f with an empty
build folder and 8 threads. It
rebuilt release 1.0's layout and the release 1.1 ECO with the DEF digests of
run R08 (``d650f434...`` and ``3e856790...``) and signed both off
(``SIGNOFF PASS bdp_chip: 29 passed``, ``SIGNOFF PASS bdp_chip-eco: 30
passed``). It laid out and signed off release 1.2 beside them (``SIGNOFF
PASS bdp_chip-r12: 29 passed``), and the routed DEF of release 1.2 equals
that of the last development trial (``c9528f96...``). Every own check
passed on releases 1.0 and 1.1 (35 and 48 steps), and 48 of 49 passed on
release 1.2. Release 1.2's cell count (``make report-cells``) stopped on two
messages of the last stage that it did not read, so ``make signoff`` ended
with exit status 2 on that step. Commit 982e47a reads them, and the count
then ran on the run's build. The run took 137 minutes. The release run on
release 1.2's configuration then passed with the record compared
(``SIGNOFF PASS bdp_chip-r12: 30 passed``, 21 of 21 figures of the record).

The other runs behind these notes are the following:

- R10 (commit 5cec8ec) laid release 1.2 out before its clock tuning and
  missed the power goal and five margins.
- R09 is the analysis of release 1.1 from which release 1.2's targets come.
- R08 (commit 5e06a55) is release 1.1's sign-off and release run. The
  figures of releases 1.0 and 1.1 in these notes are those of R08, which
  R10 and R11 reproduced.
- R07 repeated R06 with the memory BIST on routed delays.
- R06 (commit 50b9088) is release 1.0's sign-off and release run.

2 Releases 1.4 to 1.4.3
=======================

Release 1.4 is release 1.3 with spare-cell groups in its base layers, and
release 1.4.1 the first metal-only ECO on it (specification 22). Both are
signed off at 125 and 115 MHz in the development runs of run R14, and wait
for their release run, ``make signoff`` once from a fresh clone of one
commit followed by ``signoff run --release`` on their four configurations.
Until then release 1.3 stays the current release.

2.1 Release data
----------------

The releases are identified as follows.

=========  ==============================================================================
Item       Value
=========  ==============================================================================
Versions   1.4 and 1.4.1
Commit     6b5c1d4 (release 1.4.1's runs), 4f6b9be (release 1.4's sign-off, on the same DEF); release 1.4.1's RTL is release 1.1's with ``eco/rtl_1_4_1.patch``
Run        R14: development runs at 8 threads, not from a fresh clone
Verdicts   ``SIGNOFF PASS bdp_chip_125-r14: 30 passed``, ``SIGNOFF PASS bdp_chip-r14: 30 passed``, ``SIGNOFF PASS bdp_chip_125-r141: 30 passed`` and ``SIGNOFF PASS bdp_chip-r141: 30 passed``
=========  ==============================================================================

2.2 Changes
-----------

- **Release 1.4.** 109 groups of 17 spare cells (a scan flop with reset, a
  multiplexer, an XOR, AND, OR, two NAND, two NOR, a buffer and two
  inverters, with four tie-low and one tie-high cell) stand in release 1.3's
  fill space, one in each 206 um square of the core that holds rows. They
  went into release 1.3's routed database: fill was taken out only under a
  group, the tie nets were routed with every release 1.3 wire held, and no
  release 1.3 cell moved. The spares take 1,853 cells and 21,557 um2 (2.5%).
- **Release 1.4.1.** The twelve registers of ``status``, ``obs``,
  ``bist_done`` and ``bist_fail`` clear at the core edge after the
  synchronized reset falls, through their data input, where they cleared
  through their reset pin before. Their reset pins are tied to spare
  tie-high cells, and ``status[0]``, ``obs[4]``, ``obs[1]`` and ``obs[0]``
  take a spare AND of their old data and the core reset. 32 nets changed,
  on Metal1 to Metal4 only. No cell was added, removed, moved or resized.
- A new bench run, ``+test=reset_edge``, checks that the twelve pins clear
  at the frame outputs' edge, in release 1.4.1's own test patch.

2.3 Targets
-----------

The table gives both releases at both grades (specification 22.6) with the
figures of run R14. Slack is sign-off's, one corner at a time.

==============================  ===================  ==================  ==================  ==================
Target                          Bound (125 / 115)    1.4 at 125 MHz      1.4.1 at 125 MHz    1.4.1 at 115 MHz
==============================  ===================  ==================  ==================  ==================
Placed cells                    49,000               47,439              47,439              47,439
Cell area                       903,100 um2          878,663 um2         878,663 um2         878,663 um2
Power, virus detection phase    -- / 150.20 mW       159.61 mW           159.61 mW           147.22 mW
Setup, func and bist, slow      +0.05 / +0.745 ns    +0.106 ns           +0.104 ns           +0.804 ns
Hold, every mode and corner     +0.05 ns             +0.063 ns           +0.062 ns           +0.062 ns
Cells added, removed, moved     0 (1.4.1)            --                  0, 0, 0             0, 0, 0
Rerouted nets                   40 (1.4.1)           --                  32                  32
==============================  ===================  ==================  ==================  ==================

Release 1.4 at 115 MHz reads +0.806 ns of setup, +0.063 ns of hold and
147.22 mW. Every bound is met. Power in this table is at the typical
corner; at the slow corner, where sign-off takes it from run R15 on, both
releases read 130.18 mW at 125 MHz and 120.08 mW at 115 MHz.

2.4 State
---------

Releases 1.4 and 1.4.1 are not released. Their release run and the known
weaknesses of section 11.1 that they carry over from release 1.3 remain,
and run record R14 lists what was not run.

2.5 Layout
----------

The first picture shows release 1.4 with its spare groups (green squares
mark each group's flop), and the second release 1.4.1's touched nets in
yellow with the spare cells that it uses.

.. image:: images/bdp_chip_1_4_spares.png
   :alt: Release 1.4 with its spare groups

.. image:: images/bdp_chip_1_4_1_eco.png
   :alt: Nets that release 1.4.1 changes

The IR maps give release 1.4.1's static drop at 1.25 times the virus power
at 125 MHz and the slow corner on each rail (1.089% on VDD and 0.870% on
VSS, run R15). Release 1.4 has the same supply wiring and reads the same.

.. image:: images/ir_1_4_1_VDD.png
   :alt: Static drop on VDD of release 1.4.1 at 125 MHz

.. image:: images/ir_1_4_1_VSS.png
   :alt: Static drop on VSS of release 1.4.1 at 125 MHz

2.6 Release 1.4.2
-----------------

Release 1.4.2 is release 1.4.1 with the east and west sides of both core
rings on TopMetal2, where releases 1.0 to 1.4.1 have them on TopMetal1
(specification 23). The change was made on release 1.4.1's routed DEF and
touches supply wiring alone: the components, the signal nets and the signal
pins of the DEF are release 1.4.1's byte for byte. The VDD straps pass under
the VSS side on TopMetal1 bridges, the VSS pad connections run on TopMetal1
from the pads' bus, the followpins land on TopMetal1 pads under their side,
133 followpin stacks too close to a bridge of the other net are taken out
whole, and 77 empty 10 um rail pieces by the west turned banks were taken
out with them. It was signed off at both grades in the development runs of
run R15 with the scripts of commit d984833 and the goals of commit 6bd6b01
(DEF MD5 ``262bd107...``), when the 133 stacks lost their TopVia1 alone,
and again in run R17 with the stacks taken out whole (section 2.8).

=================================  ===================  ===================  ===================
Figure (run R15)                   Bound (125 / 115)    1.4.2 at 125 MHz     1.4.2 at 115 MHz
=================================  ===================  ===================  ===================
Sign-off                           PASS                 PASS, 30 passed      PASS, 30 passed
Cells added, removed, moved        0                    0, 0, 0              0, 0, 0
Rerouted nets                      2, VDD and VSS       2                    2
Power, slow corner                 -- / 150.20 mW       130.18 mW            120.08 mW
IR x 1.25, VDD                     2% / 1.055%          1.079% (1.089%)      0.995% (1.004%)
IR x 1.25, VSS                     2% / 0.880%          0.832% (0.870%)      0.767% (0.803%)
Setup, hold                        +0.05 / +0.745 ns    +0.104, +0.062 ns               +0.804, +0.062 ns
=================================  ===================  ===================  ===================

The figures in brackets are release 1.4.1's on the same basis. Every own
check of both grades passed (49 steps at 125 MHz and 23 at 115 MHz, with
the views). At 125 MHz
the worst drop falls by 0.11 mV on VDD (the same clock buffer in the middle
of the core) and by 0.42 mV on VSS, and the mean drop by 0.15 and 0.32 mV.
The maps show release 1.4.2's drop at 125 MHz, beside release 1.4.1's maps
of section 2.5.
The pictures show a window of the west side (about 130 x 160 um) on
TopMetal1 (white), TopVia2 and TopMetal2 (orange), release 1.4.1 first.

.. image:: images/ir_1_4_2_VDD.png
   :alt: Static drop on VDD of release 1.4.2 at 125 MHz

.. image:: images/ir_1_4_2_VSS.png
   :alt: Static drop on VSS of release 1.4.2 at 125 MHz

.. image:: images/ring_1_4_1.png
   :alt: West side of the core ring in release 1.4.1

.. image:: images/ring_1_4_2.png
   :alt: West side of the core ring in release 1.4.2

2.7 Release 1.4.3
-----------------

Release 1.4.3 is a metal-only ECO on release 1.4.2 that ends the BIST
phase only when no lane holds a beam, a solve or a result of the ping that
BIST stopped (specification 12 and 24). Release 1.4.2 ended it while a
lane's solve could still run, if ``bist_en`` fell within about 100 core
cycles of stopping a ping in detection. That result was then counted by the
next ping, and beams 254 and 255 of every later frame carried the entries
of the ping before until a core reset. Four spare gates make the new phase
end from release 1.4.2's nets. 13 nets changed, on Metal1 to Metal4 only,
and no cell was added, removed, moved or resized. The bench run
``+test=bist_stop`` fails on release 1.4.2's RTL and passes on release
1.4.3's. It was signed off at both grades in the development runs of run
R16 with the scripts of commit 144eb71 (DEF MD5 ``0b69d72e...``), and
again in run R17 on release 1.4.2's new DEF (section 2.8).

=================================  ===================  ===================  ===================
Figure (run R16)                   Bound (125 / 115)    1.4.3 at 125 MHz     1.4.3 at 115 MHz
=================================  ===================  ===================  ===================
Sign-off                           PASS                 PASS, 30 passed      PASS, 30 passed
Cells added, removed, moved        0                    0, 0, 0              0, 0, 0
Rerouted nets                      13                   13                   13
Power, slow corner                 -- / 150.20 mW       130.18 mW            120.09 mW
IR x 1.25, VDD                     2% / 1.055%          1.079%               0.995%
IR x 1.25, VSS                     2% / 0.880%          0.832%               0.767%
Setup, hold                        +0.05 / +0.745 ns    +0.099, +0.060 ns    +0.799, +0.060 ns
=================================  ===================  ===================  ===================

Drop is release 1.4.2's to the hundredth of a millivolt. Every own check of
both grades passed (51 steps at 125 MHz and 23 at 115 MHz, with the views),
among them the runs with routed delays, the edit's planted fault, the rule
check of the spliced DEF (13 markers, all in release 1.4's DEF) and the GDS
comparison with release 1.4.2 (10 of 57 layers changed, all on Metal1 to
Metal4 and Via1 to Via3). ``make probe-bist-stop`` gives the limits after a
stopped run (specification 12). The picture shows the touched nets in yellow with the spare cells
that the ECO uses. The gates at the lanes drive 1.2 mm and 1.3 mm of wire
around the history banks to the sequencer between them.

These weaknesses of release 1.4.3 are known:

- The chip bench's observation checks do not allow for a BIST run stopped
  early (group 1 bounds BIST active after ``bist_en`` falls by 8 cycles, and
  group 0 flags lane busy outside the detection interval), so
  ``+test=bist_stop`` uses group 3, whose pins cannot show that the lanes
  were busy at the stop. The run aims at the middle of a beam by the present
  lane, solve and FIFO timing.
- The unit bench of the ping sequencer raises BIST only in collection.

.. image:: images/bdp_chip_1_4_3_eco.png
   :alt: Nets that release 1.4.3 changes

2.8 Fill and the ring's cut stacks
----------------------------------

The kit's extra rules, its maximal deck, hold the fill rules and the least
areas of the metals. Sign-off leaves them out by default for a design of
over 10,000 cells, and every configuration of this project did so until
run R17; each now sets ``extra_rules = true``. Two of those rules were
broken:

- **GFil.j** (GatPoly fill beyond Activ fill where they overlap, 0.18 um),
  in the GDS of every release. The Activ squares and the GatPoly bars of
  the fill stood on lattices of their own and crossed. Both now share one
  4.6 x 5.4 um lattice, each bar 0.3 um clear of the squares above and
  below it. Activ covers 36.38% of the die (at least 35%) and GatPoly
  16.60% (at least 15%), where the old fill gave 37.06% and 19.51%.
- **M5.d** (least Metal5 area, 0.144 um2), in releases 1.4.2 and 1.4.3.
  The ring stage cut the TopVia1 of 133 followpin stacks near a bridge of
  the other net, and 56 of them ended in a Via4 pad of 0.14 um2 on Metal5.
  Such a stack now goes whole, Via1 to TopVia1, and its rail keeps its
  other stacks; the other 77 went with their rails, which had no other
  feed, as before.

Release 1.4.2's DEF changes by those vias alone (MD5 ``24375c94...``), and
release 1.4.3's ECO on it routes the same 13 nets as before (MD5
``8b8676a6...``). Releases 1.3, 1.4 and 1.4.1 keep their DEF digests; their
GDS changes in the Activ and GatPoly fill alone.

=================================  ===================  =================  =================  =================  =================
Figure (run R17)                   Bound (125 / 115)    1.4.2, 125 MHz     1.4.2, 115 MHz     1.4.3, 125 MHz     1.4.3, 115 MHz
=================================  ===================  =================  =================  =================  =================
Sign-off, extra rules included     PASS                 PASS, 30 passed    PASS, 30 passed    PASS, 30 passed    PASS, 30 passed
DRC markers                        0                    0                  0                  0                  0
Setup, hold                        +0.05 / +0.745 ns    +0.104, +0.062 ns  +0.804, +0.062 ns  +0.099, +0.060 ns  +0.799, +0.060 ns
Power, slow corner                 -- / 150.20 mW       130.18 mW          120.08 mW          130.18 mW          120.09 mW
IR x 1.25, VDD and VSS             2% / 1.055%, 0.880%  1.079%, 0.832%     0.995%, 0.767%     1.079%, 0.832%     0.995%, 0.767%
=================================  ===================  =================  =================  =================  =================

Every figure is that of runs R15 and R16, and every own check of both
grades passed on both releases. With the extra rules, sign-off's DRC alone
passed on the new GDS of releases 1.4 and 1.4.1 (``bdp_chip_125-r14`` and
``bdp_chip-r141``) and of release 1.3 (``bdp_chip_125-r13``); those
releases were not signed off whole on it. Releases 1.0 to 1.2 were not
rebuilt and their GDS was not judged with the extra rules.

The pictures show the fill at the die's south-west corner in release 1.4's
GDS, Activ fill in green and GatPoly fill in red, as streamed with the fill
of commit 3cd33d8 and as it is now (``make fill-picture``).

.. image:: images/fill_1_4_old.png
   :alt: Front-end fill of the old GDS, GatPoly bars across Activ squares

.. image:: images/fill_1_4.png
   :alt: Front-end fill on one lattice, GatPoly bars between Activ squares

3 Release 1.3
=============

3.1 Release data
----------------

The release is identified as follows.

=======  ================================================================================
Item     Value
=======  ================================================================================
Version  1.3
Commit   2e2093f, check scripts at 18a105d (release 1.1's function, which is release 1.0's RTL with ``eco/rtl.patch``, laid out anew by ``release_1_3/``)
Run      R13: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder, 2026-12-25, then ``signoff run --release`` on both of release 1.3's configurations on that build
Verdict  ``SIGNOFF PASS bdp_chip_125-r13: 29 passed`` and ``SIGNOFF PASS bdp_chip-r13: 29 passed`` in ``make signoff``, which passed every step, and in the release runs ``SIGNOFF PASS bdp_chip_125-r13: 30 passed`` and ``SIGNOFF PASS bdp_chip-r13: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record compared (21 of 21 each)
=======  ================================================================================

3.2 Changes
-----------

Release 1.3 is the 125 MHz grade of release 1.1's function, laid out anew
from release 1.2's flow on release 1.0's die, pads, pinout, macro placement
and supply grid. The same routed layout is signed off at 125 MHz and at
115 MHz (specification 21, run records R12 and R13). The RTL, the bench and
the pinout do not change.

- The constraints of func and bist have one file per grade, which sets the
  core period and the status pins' output delays (-3.3 ns at 125 MHz), and
  are otherwise arranged by clock and interface.
- The layout stages give the via resistances of the technology LEF again,
  which the platform's RC file lowers tenfold, and take the extraction rules
  for their estimates. The clock tuning's estimates then read each core
  clock sink within 1 ps of the nominal extraction on average, where
  release 1.2's read them 0.285 ns late.
- The last stage times the routed design on OpenROAD's extraction of its
  DEF, which equals sign-off's SPEF, repairs setup to +0.08 ns and hold to
  +0.06 ns on it, and keeps the forwarded data's drivers out of the power
  recovery. Release 1.2's three receive bus delay cells, which made up for
  the old extraction, are gone.
- The scan stage holds back a synchronizer pair that would overfill a
  chain, so the chains stay balanced with release 1.3's netlist.
- Synthesis runs at 8.0 ns. No RTL change and no pipeline flop was needed.

3.3 Targets
-----------

The table gives release 1.3's targets (specification 21.5 and 21.6) at both
grades with the figures of run R13. Slack is sign-off's, one corner at a
time.

=================================  ======================  ====================  ======================  ====================
Target                             125 MHz bound           125 MHz (R13)         115 MHz bound           115 MHz (R13)
=================================  ======================  ====================  ======================  ====================
Placed cells                       49,000                  45,586                49,000                  45,586
Cell area                          903,100 um2             857,106 um2           903,100 um2             857,106 um2
Power, virus detection phase       recorded                159.61 mW             150.20 mW               147.21 mW
Setup, func and bist, slow         +0.05 ns                +0.108 ns             +0.745 ns               +0.808 ns
Hold, every mode and corner        +0.05 ns                +0.062 ns             +0.05 ns                +0.062 ns
Output bus setup and hold          0 and 0 ns              +0.469, +7.039 ns     1.159 and 7.733 ns      +1.164, +7.734 ns
Status pins setup and hold         0 and 0 ns              +0.107, +0.181 ns     0.487 and 0.086 ns      +0.807, +0.176 ns
Receive bus hold, slow             +0.05 ns                +0.073 ns             -0.036 ns               +0.073 ns
Ring output hold, slow             0 ns                    +5.189 ns             5.056 ns                +5.189 ns
Core clock insertion, slow         2.9 ns                  2.369 to 2.740 ns     2.9 ns                  2.369 to 2.740 ns
Core clock skew, slow, func        0.40 ns                 0.372 ns              0.40 ns                 0.372 ns
IR at 1.25 x virus power           2% per rail             1.078%, 0.856%        VDD 1.032%, VSS 0.863%  0.994%, 0.789%
IR at virus power, sign-off        1.6%                    0.863%                1.6%                    0.795%
Detection at 4 lanes               4,100 cycles            3,103 cycles          4,100 cycles            3,103 cycles
=================================  ======================  ====================  ======================  ====================

Every bound is met. Against release 1.2 (run R11) the layout holds 923
fewer cells, 5,492 um2 less area and 0.67 mW less power at 115 MHz. At
125 MHz release 1.2's own layout reads -0.174 ns of setup (run R12).

3.4 State
---------

Release 1.3 is the current release. Nothing of specification 21 stays
listed, and the pending list is empty. Its own checks at both grades are
given in run record R13, section 4, and its known weaknesses in section
11.1.

3.5 Layout
----------

The map shows the routed layout of release 1.3 (run R13), drawn as in
section 4.6, and the second picture its clock tree alone.

.. image:: images/bdp_chip_1_3_map.png
   :alt: Routed layout of release 1.3 with its clock tree

.. image:: images/bdp_chip_1_3_clock.png
   :alt: Clock tree of release 1.3

4 Release 1.2
=============

4.1 Release data
----------------

The release is identified as follows.

=======  ================================================================================
Item     Value
=======  ================================================================================
Version  1.2
Commit   9e9283f (release 1.1's function, which is release 1.0's RTL with ``eco/rtl.patch``, laid out anew by ``release_1_2/``)
Run      R11: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder, 2026-12-25, then ``signoff run signoff/bdp_chip_r12.toml -D flow=r12/flow --release`` on that build
Verdict  ``SIGNOFF PASS bdp_chip-r12: 29 passed`` in ``make signoff``, and in the release run ``SIGNOFF PASS bdp_chip-r12: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record compared (21 of 21)
=======  ================================================================================

4.2 Changes
-----------

Release 1.2 is a new layout of release 1.1's function on release 1.0's die,
pads, pinout, macro placement and supply grid. It recovers the cells, area
and power of release 1.1's layout that no rule requires (specification 20,
run records R09, R10 and R11). The analysis traced release 1.1's 13,186
added cells to their rules and found 1,657 cells, 15,133 um2 and 0.48 mW
that answer none. The goals recover half.

The changes below are set in ``release_1_2/config.mk`` and described in
bdp_chip build tools, section 7, and in specification 20.7.

- The timing-driven placement no longer repairs slew and capacitance on a
  rough placement and keeps those buffers (5,925 in release 1.1). The
  synthesis buffers that it used to take out are taken out ahead of it, and
  the repair after placement buffers each net where its cells stand. The
  constant reset net's 575 buffers became 383 tie cells.
- The core clock's tree is tuned as built, before any repair. Cells on the
  way to the latest sinks move up a level or size up where that brings the
  latest sink earlier and no sink before the earliest (47 moves, 21 buffers
  sized up, 18 taken out). Tree buffers that drive no macro size down to
  sg13g2_buf_4 where the slew stays within 0.20 ns and no sink comes later
  than the latest (1,009 of 1,073 leaves, 22 of 238 inner buffers). The
  receive and ring trees, whose registers capture ports, stay as built.
- A delay cell, sg13g2_dlygate4sd3_1, stands between the ``out_clk``
  divider and its buffer. Release 1.1's divider output net was slow
  (0.89 ns of slew) and release 1.2's is not. Without the cell the
  forwarded clock came 0.45 ns sooner and took the output bus's setup
  margin with it (R10).
- Global routing takes 100 rounds of overflow removal instead of 50, and
  routes the nets through congested gcells once more with every other route
  standing (10 congested gcells became 5).
- After the clock tree, hold repair mends only the ends that miss the
  margin, as the last stage of release 1.1 did.
- The last stage repairs setup to +0.50 ns on sign-off's reading of the
  parasitics, which is the release's bound. It then sizes cells down where
  slack is left above it, mends hold, and puts a delay cell ahead of each
  receive bus end that it reads under 0.20 ns of hold at the slow corner
  (three), since sign-off reads that hold 0.11 ns lower.
- The ``out_clk`` divider and its buffer keep release 1.1's sites and cells,
  and the buffer's pad net is held from repairs.

4.3 Targets
-----------

The table gives release 1.2's targets (specification 20.5 and 20.6) beside
release 1.1's figures. Slack is sign-off's, one corner at a time.

===============================  ======================  ==================  ====================  =====
Target                           Bound                   Release 1.1 (R08)   Release 1.2 (R11)     State
===============================  ======================  ==================  ====================  =====
Placed cells                     46,690                  47,519              46,509                met
Cell area                        878,352 um2             885,919 um2         862,598 um2           met
Power, virus detection phase     150.11 mW               150.35 mW           147.88 mW             met
Setup, func and bist, slow       +0.50 ns                +0.563 ns           +0.521 ns             met
Hold, every mode and corner      +0.05 ns                +0.064 ns           +0.060 ns (fast)      met
Output bus setup and hold        1.159 and 7.733 ns      +1.259, +7.833 ns   +1.443, +7.776 ns     met
Status pins setup and hold       0.487 and 0.086 ns      +0.587, +0.186 ns   +0.757, +0.172 ns     met
Receive bus hold, slow           -0.036 ns               +0.064 ns           +0.145 ns             met
Ring output hold, slow           5.056 ns                +5.156 ns           +5.21 ns              met
Core clock insertion, slow       2.9 ns                  2.436 to 2.775 ns   2.526 to 2.864 ns     met
Core clock skew, slow            0.40 ns                 0.339 ns            0.337 ns              met
IR at 1.25 x virus power         VDD 1.032%, VSS 0.863%  1.032%, 0.863%      1.016%, 0.834%        met
IR at virus power, sign-off      VDD 0.826%              0.826%              0.813%                met
===============================  ======================  ==================  ====================  =====

Run R10 laid release 1.2 out without the clock tuning, the delay cells and
the second routing of congested nets. It read 151.06 mW, insertion to
2.964 ns, skew 0.410 ns, output bus setup +0.982 ns and 1.062% of drop at
1.25 times the virus power, all missed. Run R11 records the trials between
(section 1 of its record).

4.4 State
---------

Release 1.2 is the current release. Nothing of specification 20 stays
listed, and the pending list is empty (``signoff/pending`` is removed). The
run's cell count (``make report-cells``) stopped on two messages of the last
stage's setup repair that it did not read. Commit 982e47a reads them, and
the count then ran on the run's build (run record R11, sections 2 and 7).
Release 1.2's own checks are given in run record R11, section 5. Its known
weaknesses are listed in section 11.

4.5 Checks in CI
----------------

``make ci`` (the test command, run by ``.ci/run``) passed on a clean clone
of commit 6570ceb with an empty home folder in 14 minutes on an idle
machine, and on commit 9e9283f in 17 minutes while run R11's layout used 8
of the machine's 15 cores. It makes the patched sources once, then runs two
lanes side by side. The bench lane judges the sources that releases 1.1 and
1.2 share under release 1.2's configuration: lock, design, bench and mutants
(467 s on the idle run), coverage and the activity checks. The other lane
keeps release 1.0's lock, design and synthesis, and synthesizes, places,
proves, signs off early and target-checks release 1.2 (184 s). The commits
after 6570ceb change the documents only. The results are listed below.

==============================================================  ==========================================================================================
Check                                                           Result
==============================================================  ==========================================================================================
Bench, ten runs with ``reset_clock``                            15 of 15 items passed
Mutants                                                         pass, with the same four survivors as release 1.1 (90.0% and 80.0% by the design's own bench alone, which binds at a release)
Coverage                                                        99.9% of lines, 99.5% of branches
Equivalence of release 1.2's placed netlist with its synthesis  equivalent, with scan_en and test_mode held at 0
Early sign-off on release 1.2's placed DEF                      lock, constrained, sdc and exceptions pass in all four modes
Release 1.2's floorplan and scan targets                        6 of 6 met, and the planted faults are found
==============================================================  ==========================================================================================

4.6 Layout
----------

The map shows the routed layout of release 1.2 (run R11). The four pods of
three history banks (grey) stand around the central spine, with the window
table in the north band and the detection buffer in the south band. The
cells are drawn faint, the signal wiring blue, the clock nets orange and
the clock buffers red. The clock trunk runs from the core clock pad at the
north-east corner along the north band and down the spine.

.. image:: images/bdp_chip_1_2_map.png
   :alt: Routed layout of release 1.2 with its clock tree

The maps are drawn by ``scripts/layout_map.py`` (``make maps``). The other
pictures of the layout are listed below.

==========================================  ===========================================
Picture                                     Content
==========================================  ===========================================
`bdp_chip_1_2_clock.png`_                   release 1.2 (R11), clock tree alone
`bdp_chip_1_1_map.png`_                     release 1.1 (R08), routed layout
`bdp_chip_1_1_clock.png`_                   release 1.1 (R08), clock tree alone
`bdp_chip_map.png`_                         release 1.0 (R06), routed layout
`bdp_chip_clock.png`_                       release 1.0 (R06), clock tree alone
`bdp_chip_routed.png`_                      release 1.0 as the layout tool draws it
==========================================  ===========================================

.. _bdp_chip_1_2_clock.png: images/bdp_chip_1_2_clock.png
.. _bdp_chip_1_1_map.png: images/bdp_chip_1_1_map.png
.. _bdp_chip_1_1_clock.png: images/bdp_chip_1_1_clock.png
.. _bdp_chip_map.png: images/bdp_chip_map.png
.. _bdp_chip_clock.png: images/bdp_chip_clock.png
.. _bdp_chip_routed.png: images/bdp_chip_routed.png

5 Release 1.1
=============

5.1 Release data
----------------

The release is identified as follows.

=======  ================================================================================
Item     Value
=======  ================================================================================
Version  1.1
Commit   5e06a55 (release 1.0's RTL and layout scripts unchanged, the change is ``eco/*.patch`` and the ECO stage)
Run      R08: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder, then ``signoff run signoff/bdp_chip_eco.toml -D flow=eco/flow --release`` on that build, 2026-12-25
Verdict  ``SIGNOFF PASS bdp_chip-eco: 31 passed; not applicable: rebuilt, levels, faults``, with the record compared (21 of 21)
=======  ================================================================================

5.2 Changes
-----------

Release 1.1 is a functional ECO on release 1.0's routed database
(specification 19, run record R08). It closes three review findings on the
output clock at a core reset and on the memory BIST, with the changes
below.

- The ``out_clk`` divider and the frame outputs clear at a core edge. A
  core reset no longer cuts an ``out_clk`` phase short, and the frame
  outputs never change as ``out_clk`` rises (review D5 and E1).
- The BIST drives each pod's mask as two nets and each bank's data in
  halves. Two March elements write half-masked words with the masked half
  inverted, which finds a mask bit stuck at 1 (review D4).
- A third March C- pass with the column background, a[0] xor a[2], sets
  apart the columns where one bit's group meets the next (review D3). The
  checkerboard runs last, so BIST leaves the macros as release 1.0 did
  (review E4). A run is 18,432 operation cycles instead of 10,240.

The ECO added 961 cells and removed 1,124 (768 tie cells on the mask pins,
two registers and the dead cones), moved none, and rerouted 3,808 nets.
Pins, outline and every other release cell are unchanged, which the
sign-off's frozen check holds against release 1.0's DEF.

5.3 Open items
--------------

Review finding E2 stays listed for release 1.1 (the functional mask nets,
which neither BIST nor scan tests), with the known weaknesses of section 11.

6 Release 1.0
=============

6.1 Release data
----------------

The release is identified as follows.

=======  ================================================================================
Item     Value
=======  ================================================================================
Version  1.0
Commit   50b9088 (RTL frozen at a18422f, with the BIST change of b6a3f40 and b42b5ff)
Run      R06: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder, then ``signoff run signoff/bdp_chip.toml -D flow=flow --release`` on that build, 2026-12-24
Verdict  ``SIGNOFF PASS bdp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``
=======  ================================================================================

The release run passed again on the build of R07 (commit 2d283cd, the same
layout) on 2026-12-24, with the same verdict and the record compared.

6.2 RTL freeze
--------------

The RTL is frozen at commit a18422f. From then on coverage runs in CI, and
an RTL change needs a reason from a report, a review or a failing test. The
outline that the 52% starting utilization gave is fixed with it, and a goal
of the locked limits holds the die area. The outline is given below.

============================  ==================================================
Outline                       Size
============================  ==================================================
Die                           2,982 x 2,982 um (8,892,324 um2)
Core                          2,262.24 x 2,260.44 um (5,113,658 um2)
Utilization at the floorplan  51.8% (cells and macros over the core)
============================  ==================================================

One change came after the freeze. The memory BIST ran March C- with solid
backgrounds only, which write every bit of a word alike and so cannot find a
short or coupling between neighbouring bit lines. A bridge planted between
two bits of one bank passed the BIST in the unit testbench and on the
netlist. A second March C- pass with a checkerboard background (commits
b6a3f40 and b42b5ff, specification 12) finds it, and a BIST run grows from
5,120 to 10,240 operation cycles.

6.3 Signed-off checks
---------------------

Release 1.0 was signed off on the sign-off command's checks of function
(bench, gate simulation, coverage, mutants), logic (equivalence, structure,
crossings), timing in all four modes at three corners, layout (placement,
routing, grid, power, IR drop, antennas, electrical), DRC with density,
LVS, goals and the record of figures. The release's DRC left out the kit's
extra rules, as it does for a design of over 10,000 cells, and counted none
of the 1,140 markers inside the kit's pad cells, where a bond pad meets its
I/O cell. The extra activity bench does not count at a release, so the
mutant check passed with seven survivors, among them the three that only
that bench kills.

6.4 Open items
--------------

The following stay listed for release 1.0:

- The known weaknesses of section 11, among them review findings D3, D4 and
  D5 on the frozen RTL (closed in release 1.1), the limits of the BIST runs
  with delays, the four mutants that no test kills and one congested gcell
  accepted in global routing.
- The checks that were not done, as Durgan-BDP Integration Notes, section 8
  lists them (dynamic drop, corner power, simultaneous switching, ESD).

7 Targets of releases 1.0 and 1.1
=================================

The table gives each target of the specification against its figure in run
R08 (commit 5e06a55), for release 1.0 (whose figures equal R06's and R07's)
and for release 1.1. Slack is the sign-off command's, at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns of setup uncertainty, and hold
at the fast corner (1.32 V, -40 C), one corner at a time on extracted
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 14 32 24 10

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - State
   * - Placed cells
     - about 32,000
     - 47,682 standard cells (37,232 at synthesis by sign-off's count)
     - 47,519 (37,342 at synthesis)
     - as the plan's corrected 47,000
   * - Detection time at 4-lane scale
     - 4,100 cycles
     - 3,103 (6,206 cycles at 2 lanes, bench)
     - 3,103
     - met
   * - Setup, every mode
     - 0 ns, TNS 0
     - func and bist +0.553 ns slow, +1.104 typical, +1.193 fast; shift and
       capture +16.926
     - +0.563 slow, +1.307 typical, +1.305 fast; shift and capture +16.877
     - met
   * - Hold, inside the core
     - 0 ns
     - +0.065 ns slow, +0.075 ns fast, every mode
     - +0.064 slow, +0.070 fast
     - met
   * - Output bus to the forwarded clock
     - 7.0 ns, hold 0
     - setup +0.908 ns slow; hold +8.034 ns fast (``make report-windows``)
     - +1.259; +7.833
     - met
   * - Status pins
     - 12 ns settle, 3.3 ns hold
     - setup +0.687 ns slow; hold +0.142 ns fast
     - +0.587; +0.186
     - met
   * - Core clock insertion from the pad
     - 3.5 ns
     - 2.413 to 2.740 ns slow, 1.034 to 1.205 ns fast, every mode
     - 2.436 to 2.775, 1.042 to 1.221
     - met
   * - Core clock skew
     - 0.6 ns
     - 0.327 ns slow, 0.171 ns fast; largest slew at a tree pin 0.322 and
       0.160 ns
     - 0.339 and 0.179; 0.322 and 0.167
     - met
   * - Slew, capacitance, fanout
     - Liberty limits
     - 37 of 37 items passed
     - 37 of 37
     - met
   * - Static IR drop at 1.25 x virus power
     - 2% per rail
     - VDD 1.027%, VSS 0.854%
     - VDD 1.032%, VSS 0.863%
     - met
   * - Power over the virus detection phase
     - --
     - 150.0 mW at the typical corner, 95.0 mW of it in the macros (their
       typical view)
     - 150.4 mW
     - recorded
   * - DRC with density, LVS
     - clean
     - DRC 3 of 3 items with density, LVS 25 of 25
     - the same
     - met
   * - Antennas
     - ratio 200
     - 1 of 1 items passed
     - 1 of 1
     - met
   * - Read buses over macros (R1)
     - none
     - no read word over a macro; 51 control and clock nets cross flat banks
       and tables
     - none; 66 nets cross (the ECO's mask and data nets among them)
     - met
   * - History read capture
     - within 50 um
     - at most 43.3 um from every ``A_DOUT`` pin
     - unchanged (no release cell moved)
     - met
   * - Lane accumulate loop
     - below 4 ns
     - +2.844 ns of slack in the 8.695 ns cycle (``make report-paths``)
     - +2.815
     - met in the cycle
   * - ECO size (specification 19.5)
     - 1,200 added, 1,200 removed, 0 moved, 4,500 nets
     - --
     - 961 added, 1,124 removed, 0 moved, 3,808 nets rerouted
     - met

8 Sign-off
==========

``make signoff`` rebuilds release 1.0's layout from a clean checkout to the
GDS, checks that its routed DEF has run R08's digest, then runs three parts
side by side.

1. The first runs the whole sign-off command on release 1.0
   (``signoff run signoff/bdp_chip.toml``) in all four modes (func, bist,
   shift, capture) at the slow, typical and fast corners. It then runs the
   project's own checks, each also on a planted fault that it must catch,
   and builds the hand-off views.
2. The second applies the ECO's patches to a copy of the sources,
   synthesizes them, runs the ECO stage on release 1.0's routed database,
   checks the ECO's DEF digest and streams its GDS. It runs the ECO's own
   configuration (``signoff/bdp_chip_eco.toml``, which holds the same locked
   limits, a frozen table against release 1.0's DEF and the ECO's goals) and
   the same own checks on it, with the fault and reset runs that release 1.1
   adds.
3. The third synthesizes the patched sources with release 1.2's script and
   lays them out with release 1.2's constraints, settings and stage scripts
   (``make RELEASE=1.2``, into ``build/r12``). It runs release 1.2's
   configuration (``signoff/bdp_chip_r12.toml``, with the locked limits and
   the goals of specification 20.5) and every own check on it.

The design is one flat level, so flat timing across a hierarchy does not
apply. The layout's stages run from ``setup`` to ``final`` (routed repair
and fill) and end in ``eco``, which reads the routed design as sign-off
reads it and makes the last changes (run record R06, section 1). The ECO
stage (``flow/eco_functional.tcl``) follows it for release 1.1 (run record
R08).

The pending list is empty (``signoff/pending`` is removed). The excerpts
below are taken from the logs of R11.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 263 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       6 of 6 items passed, 416 s
   PASS  lvs          25 of 25 items passed, 2312 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bdp_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  slack        78 of 78 items passed, 340 s
   PASS  clocks       32 of 32 items passed, 412 s
   PASS  ir           2 of 2 items passed, 842 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=8.626e+05 wire_length_um=4.2854e+06 power_mw=147.88 period_ns=8.695 setup_slack_ns=0.52104 hold_slack_ns=0.060297 ...
   SIGNOFF PASS bdp_chip-r12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

9 Own checks
============

The project's own checks ran in the same ``make signoff`` and all passed on
releases 1.0 and 1.1 (35 and 48 steps). The figures below equal R08's.
Release 1.2's own checks are given in run record R11, section 5.

.. list-table::
   :header-rows: 1
   :widths: 24 14 34 28

   * - Own check
     - Target
     - Release 1.0
     - Release 1.1
   * - Clock insertion and skew from the pad (``check-clock``)
     - 3.5 ns, 0.6 ns
     - met in all four modes; skew 0.327 ns slow, 0.171 ns fast; tree slew
       at most 0.322 and 0.160 ns; delayed leaf buffers are found
     - skew 0.339 and 0.179 ns; tree slew 0.322 and 0.167 ns
   * - IR map at 1.25 x virus power (``check-ir``)
     - 2% per rail
     - VDD 1.027%, VSS 0.854%; a 30 mV droop is found
     - VDD 1.032% (89 instances over 1%), VSS 0.863%
   * - Memory BIST on the final netlist (``check-bist-netlist``)
     - BIST passes
     - passes, 10,251 cycles, without cell delays; a stuck bit and a bridge
       of two bits are found
     - passes, 18,443 cycles; the same faults are found
   * - Memory BIST with routed delays (``check-bist-sdf-slow``, ``-fast``)
     - BIST passes, every SDF entry applied, no real timing violation
     - 46,598 of 46,598 cells annotated, 0 real violations; stuck bit,
       bridge and a raised hold limit found
     - 47,152 of 47,152 cells, 0 real violations, 18,445 and 18,444 cycles;
       the same faults found
   * - Planted macro faults (``check-sram-fault-*``)
     - that bank's pass bit clear
     - -- (release 1.0 misses the stuck-at-1 mask and the edge pattern
       fault)
     - mask stuck at 1 and at 0, edge bridge and edge pattern found on the
       RTL; mask faults and edge pattern found with delays at both corners
   * - Core resets with routed delays (``check-reset-clock-sdf-*``)
     - bench passes, every out_clk phase a core period
     - -- (fails: five high phases of 4.652 ns)
     - passes at both corners: 246,124 and 246,106 phases, none short,
       shortest 8.245 and 8.269 ns; every SDF entry applied, 0 real timing
       violations
   * - Frame output phase (``check-output-phase``)
     - outputs change as out_clk falls
     - 0 wrong changes; a framer on the wrong phase is found
     - 0 wrong, 0 as it rose
   * - Clock-gate and read activity (``check-activity``)
     - no gate or read while idle
     - 0 errors; the planted faults are found
     - 0 errors
   * - Scan flush through the eight chains (``check-scan-flush``)
     - every chain
     - 8 chains flushed; a cut chain is found
     - 8 chains of 975 and 976 flops flushed
   * - No unknown control output after reset (``check-reset-x``)
     - none
     - passes; a register without reset is found
     - passes
   * - Floorplan, scan and routed layer targets (``flow-check``,
       ``flow-check-routed``)
     - 6 targets, Metal1 to Metal5
     - met; planted faults and a TopMetal1 wire found
     - routed targets met
   * - Read buses over macros (``check-macro-wires``)
     - none
     - 0 read words; 51 nets (8.5 mm) cross flat banks and tables; 348 of
       348 stripes whole
     - 0 read words; 66 nets (9.4 mm); 348 of 348 stripes whole
   * - Removed release cells (``eco-removed``)
     - the committed list
     - --
     - equals the patch's 1,124
   * - ECO netlist against its synthesis (``eco-equiv``)
     - equivalent
     - --
     - equivalent (scan_en and test_mode held at 0)

10 IR drop
==========

10.1 Release 1.0 against the first routed layout
------------------------------------------------

The maps of this section are drawn by ``scripts/ir_map.py`` at 1.25 times
the sign-off power, on one colour scale from no drop (blue) to 2% (red).
R04 is the layout before the trunk and the columns, and R06 the signed-off
one. R06's figures equal R05's, since the last stage's nine cells did not
move them. The worst drop of each rail is given below.

====  =================================================  ==============================================================================================================
Rail  R04                                                R06
====  =================================================  ==============================================================================================================
VDD   10.46 mV (0.871%), ``clkbuf_leaf_0__01011_`` by    12.32 mV (1.027%), ``clkbuf_0_clock_trunk_3_net`` at (1144.3, 1522.9), the north tap, 71 instances over 1%,
      the clock pad, none over 1%                        none over 1.5%
VSS   8.79 mV (0.732%), ``clkbuf_3_0__f__01016_``,       10.25 mV (0.854%), ``clkbuf_3_2__f__01012_`` at (1872.9, 1497.2), none over 1%
      none over 1%
====  =================================================  ==============================================================================================================

The worst instance moved from the corner by the clock pad to the first tree
buffers below the trunk's north tap. The drop over the whole die rose by
about 15%, most likely through the rail via stacks, which now keep two
columns of cuts to free routing tracks. That was not measured apart. R04's
worst instances stood below 1% on both rails, so none of its instances was
over 1, 1.5 or 2%.

.. list-table::
   :header-rows: 1

   * - VDD before (R04)
     - VDD after (R06)
     - VSS before (R04)
     - VSS after (R06)
   * - |ir_before_VDD|
     - |ir_after_VDD|
     - |ir_before_VSS|
     - |ir_after_VSS|

.. |ir_before_VDD| image:: images/ir_before_VDD.png
.. |ir_after_VDD| image:: images/ir_after_VDD.png
.. |ir_before_VSS| image:: images/ir_before_VSS.png
.. |ir_after_VSS| image:: images/ir_after_VSS.png

10.2 Release 1.1
----------------

Release 1.1 (R08) on the same scale moves the worst drop by 0.07 mV on VDD
(12.39 mV, 1.032%, the same instance) and by 0.10 mV on VSS (10.35 mV,
0.863%). It has 89 VDD instances over 1% against 71, none over 1.5%, and
the mean drop rises by 0.02 mV on each rail (``report-ir-change``).

.. list-table::
   :header-rows: 1

   * - VDD, release 1.1
     - VSS, release 1.1
   * - |ir_1_1_VDD|
     - |ir_1_1_VSS|

.. |ir_1_1_VDD| image:: images/ir_1_1_VDD.png
.. |ir_1_1_VSS| image:: images/ir_1_1_VSS.png

10.3 Release 1.2
----------------

Release 1.2 (R11) on the same scale lowers the worst drop to 12.19 mV
(1.016%) on VDD and 10.01 mV (0.834%) on VSS, under release 1.1's bounds.
It has 114 VDD instances over 1%, none over 1.5% (``report-ir-change``:
-0.20 mV on VDD and -0.34 mV on VSS at the worst pin, -0.18 and -0.16 mV on
the mean). The worst VDD pin lies in the channel between the east banks'
middle rows. R10's layout, before the clock tuning, read 12.74 and
10.44 mV. Run R09 found the rise since R04 in the two-column rail via
stacks, which release 1.2 keeps for the routing tracks that full stacks
take.

.. list-table::
   :header-rows: 1

   * - VDD, release 1.2
     - VSS, release 1.2
   * - |ir_1_2_VDD|
     - |ir_1_2_VSS|

.. |ir_1_2_VDD| image:: images/ir_1_2_VDD.png
.. |ir_1_2_VSS| image:: images/ir_1_2_VSS.png

10.4 Release 1.3
----------------

Release 1.3 (R13) on the same scale reads 11.93 mV (0.994%) on VDD and
9.47 mV (0.789%) on VSS at 115 MHz, under release 1.2's bounds and -0.26
and -0.54 mV against release 1.2 (``report-ir-change``), with no VDD
instance over 1%. At 125 MHz it reads 12.94 mV (1.078%) and 10.27 mV
(0.856%), with 403 VDD instances over 1% and none over 1.5%, within the
grade's 2%. The worst VDD pin is a clock tree buffer
(``clkbuf_0__01050_``) beside the central spine. The rail via
stacks stay at two columns.

.. list-table::
   :header-rows: 1

   * - VDD, 125 MHz
     - VSS, 125 MHz
   * - |ir_1_3_VDD|
     - |ir_1_3_VSS|
   * - VDD, 115 MHz
     - VSS, 115 MHz
   * - |ir_1_3_115_VDD|
     - |ir_1_3_115_VSS|

.. |ir_1_3_VDD| image:: images/ir_1_3_VDD.png
.. |ir_1_3_VSS| image:: images/ir_1_3_VSS.png
.. |ir_1_3_115_VDD| image:: images/ir_1_3_115_VDD.png
.. |ir_1_3_115_VSS| image:: images/ir_1_3_115_VSS.png

11 Known weaknesses
===================

The weaknesses below are known. Those that name a release are given
first, newest release first.

11.1 Release 1.3
----------------

These weaknesses of release 1.3 stay listed.

- The output bus at 115 MHz meets release 1.2's bounds by 5 ps of setup
  (+1.164 against 1.159 ns, ``out_data[15]``) and 1 ps of hold (+7.734
  against 7.733 ns, ``out_last``). The window between them is 0.32 ns
  narrower than release 1.2's, as the paths from the framer to the pads
  spread further.
- Hold is +0.062 ns against +0.05 ns. The receive bus reads +0.073 ns at
  the slow corner.
- The core clock's skew is 0.372 ns in func and bist and 0.404 ns in shift
  and capture, where the receive and ring domains join the test clock. The
  0.40 ns bound is read for func and bist, as in release 1.2; the specification's
  limit is 0.6 ns.
- Bank 9's read into the BIST collar uses 0.769 ns of the 0.76 ns budget
  and meets setup at +0.172 ns, since the macro's clock-to-output at its load
  is under the budget's 6.99 ns.
- The clock tuning of release 1.2 brought the latest sink only 0.024 ns
  earlier on estimates that match the extraction: 1,074 sinks had no single
  move that helped. Moves of two levels were not tried.
- The routed repair of the ``final`` stage still reads the router's own
  extraction, which on release 1.2's layout read core setup about 0.10 ns
  below sign-off with the LEF's via values. Only the last stage reads
  sign-off's extraction.
- Of release 1.2's 0.11 ns offset on the receive bus hold, 0.08 ns is traced
  to the via resistance. The rest, read on the last stage's database before
  its changes, is not.
- In the first clean run of ``make signoff`` (commit 18c2d27) fifteen steps
  of the 115 MHz grade stopped on a make setting, the cell count on a
  message that it did not read, and the 125 MHz views when the machine ran
  out of memory. The first two were mended (2e2093f, 18a105d), and the
  fifteen steps passed on that run's build. Run R13 then ran ``make
  signoff`` again from a fresh clone of 2e2093f, into which 18a105d (the
  cell count's new message alone) was pulled before its checks began.

11.2 Release 1.2
----------------

- The setup slack at the slow corner is +0.521 ns against the bound of
  +0.50 ns, and the output bus hold +7.776 ns against 7.733 ns. The last
  stage repairs setup to the bound on its own reading, which sign-off read
  24 ps higher (+0.521 against +0.497 ns).
- The clock tuning times the tree on the placement's parasitics, which read
  the latest sinks 0.2 to 0.3 ns later than sign-off and rank them a little
  differently. Its latest on that reading was a lane register, and
  sign-off's latest is pod 1's bank sample registers. Its tail step ran 742
  trials in about 8 minutes and left 672 sinks that no single change brought
  earlier without taking another sink before the earliest. The layout holds
  966 hold buffers against release 1.1's 830.
- The last stage reads the receive bus's hold at the slow corner 0.11 ns
  above sign-off, and the delay cells ahead of three of its ends rest on
  that measured offset, not on a model of it.
- The kit's rules ask for no tie cell per pin, but the router's tie command
  gives every constant gate and macro pin its own and merged none when asked
  to share them, so the 326 tie cells that the analysis counted stay.

11.3 Releases 1.0 and 1.1
-------------------------

- Release 1.0 only, closed in release 1.1: the BIST's mask pins are tied
  high, so a mask bit stuck at 1 goes unseen by BIST (review D4). A core
  reset in mid-frame can cut an ``out_clk`` high phase short while the
  frame outputs clear (review D5). The checkerboard leaves the columns where
  one bit's group meets the next equal (review D3).
- Release 1.1: the functional mask nets (two a pod, 96 macro pins each) are
  tested by neither BIST nor scan, only by functional pings (review E2).
- The ECO's patch script judged 2,259 register and macro inputs unchanged
  by random simulation alone. The sign-off's equivalence of the ECO netlist
  with the patched RTL's synthesis, and with the patched RTL, proves the
  result.
- The ECO's wire length is 275 mm (6%) above release 1.0's by the sign-off's
  count. It was not broken down by net.
- The placed-design target check does not run on the ECO, whose routed DEF
  holds fill cells in the keep-outs. The routed target check does.

11.4 Design, layout and timing
------------------------------

- At the ``out_clk`` pin a phase is short of a core period by the output
  path's rise and fall difference (0.45 ns slow, 0.43 ns fast in the reset
  runs with delays), and the bench's phase assertion allows 0.5 ns.
- At a core reset the status, observation and BIST pins clear through their
  registers' asynchronous reset, up to 15.8 ns after the edge with the slow
  delays, beyond the 12 ns that the constraints give them. This is release
  1.0's behaviour and is not timed. The reset runs with delays give falling
  bits in a reset a window of their own.
- Global routing leaves one congested gcell at a bank corner in releases
  1.0 and 1.1, and five in release 1.2 after its second routing of the nets
  through them, which the detailed router routes clean. The flow accepts up
  to five, so release 1.2 meets that limit with nothing to spare. The gcells
  lie where single nets reach a bank's edge or crowd the column beside a
  turned bank. Trials left 2 to 13 before the second routing.
- Only the last layout stage reads the extraction as sign-off does, and the
  routed repair of ``final`` still reads the nominal one. On ``status[1]``
  the last stage's reading was 67 ps below sign-off's, mostly in the
  clock's latency (75 ps shorter at the fast corner), which the two timers
  compute differently. The cause was not traced further.
- The router's own antenna check under-counts nets into the macros' address
  pins (bdp_chip build tools, section 5), so the layout depends on the
  OpenROAD count that runs before the last stage.
- After a core reset alone the receive FIFO's flush can take up to 80
  receive clock cycles, which the specification states.

11.5 Test benches
-----------------

- The chip bench runs on fault-free macro models, so a mutant that dropped
  the inversion of the masked half would survive it. None was drawn in R08.
  The BIST unit bench and the planted mask faults catch such a change.
- The timing-check class "in reset" rests on the reset times that the bench
  prints. That the ten rows at ``obs[1]`` fall while its reset holds was
  traced in a waveform for the first reset only.
- The ten bench runs take about 32 s on an idle machine and up to 43 s under
  load, against the 40 s that the sign-off's bench asks for.
- The BIST runs with routed delays pass the bench output windows measured
  on this layout with about 1 ns of margin (5 to 12 ns slow, 1.2 to 6 ns
  fast). Only the 12 ns ends come from the constraints. At the fast corner
  the status pins change 39 ps before the bench samples them.
- The bench reads ``bist_fail`` as ``bist_done`` rises, about 0.2 ns before
  ``bist_fail`` reaches its pin with the slow delays, so in those runs the
  planted faults are caught through the BIST register.
- In the BIST runs with delays the SRAMs are timed at their pins by the
  simulator's macro shells, since the kit's functional models have no
  specify block. The SDF's wire delays come from the one extraction model
  without sign-off's 1.12 and 0.88 scaling.
- Four mutants survive with the activity bench: a lane register that is
  also cleared while it is loaded with 0, the best-segment gate while the
  lane is busy, a sequencer register that reloads its own value, and an
  early re-request of the FIFO flush within the specified bound.
