.. ============================================================================
.. r08_release_1_1.rst : release 1.1, the functional ECO on release 1.0
.. ============================================================================

==================================
R08 Release 1.1: Functional ECO
==================================

This run rebuilt release 1.0 and the release 1.1 ECO from a fresh clone of
commit 5e06a55 with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads, and the release run of the sign-off
command then ran on the ECO's configuration on the same build folder. The
ECO closes review findings D3, D4 and D5, and E1 and E4 of the review of the
ECO (specification 19). Release 1.0's layout came out byte for byte as in
R06 and R07 (``12_eco.def``: MD5 ``d650f434...``), so its figures are those
of R07.

1 Tests on release 1.0
======================

Each new test was run on release 1.0 first. The table gives what it found.

===============================  =====================================  ===========================
Test                             Release 1.0                            Release 1.1 (this run)
===============================  =====================================  ===========================
``out_clk`` phase, run           fails: a high phase of 0 ns at         passes
``reset_clock`` on the RTL       821,011.100 ns (core cycle 94,413),
                                 at all five landings where the reset
                                 reaches the framer as ``out_clk``
                                 rises
``reset_clock``, release's       fails: five high phases of 4.652 ns    passes at both corners
netlist, slow SDF                (the clear reaches the pin 11.1 ns
                                 after the edge, the rise 6.48 ns)
Existing reset runs with the     fail: ``reset_alone`` at 778,270.260   pass
phase assertion                  ns, ``reset_min``, ``reset_fifo``
Mask bit 37 of bank 4 stuck at   missed (BENCH PASS)                    found, register
1                                                                       ``0x00003fef``
Mask bit stuck at 0              found, ``0x00003fef``                  found
Bridge of the edge columns of    found, ``0x00003fef``                  found
bits 37 and 38
Edge cell of bit 37, row 21,     missed (BENCH PASS)                    found, ``0x00003fef``
failing with four opposite
neighbours
===============================  =====================================  ===========================

The RTL runs on release 1.0 used the release's RTL with the patched bench
(the BIST length check then also fails) or, for the faults, the release's
bench and ``make check-sram-fault-rtl-KIND`` on the release tree. The run on
the release's netlist with delays is the ``reset_clock`` run with the slow
corner's SDF of R07's views. The stuck-at-0 mask and the bridge are found by
release 1.0 too, since every full-word write goes through the mask and
March C- makes the two bridged cells differ in the solid pass
(specification 19.2 and 19.3).

2 The patch
===========

``scripts/eco_patch.py`` compared the patched RTL's synthesis with the
release's register by register and wrote the patch from the patched
synthesis:

.. code-block:: text

   registers changed   68
   registers added     36
   registers removed   2
   macro and pad pins  1152 on 12 instances
   cells added         507 (36 registers, 420 logic, 51 ties)
   cells removed       1124 (2 registers, 1122 logic, 0 without outputs)
   nets reused         244 of the layout's nets carry new logic
   nets touched        1962
   check               the patched layout simulates as the changed synthesis
                       at all 19752 inputs of registers, macros and pads

The ECO stage (``flow/eco_functional.tcl``) applied it to ``12_eco.odb``
with every release cell locked. Before its repair the patched, routed
design read setup -1.057 ns (a lane clock gate) and hold -0.122 ns (a bank's
``A_BIST_DIN``). After it:

.. code-block:: text

   func     setup  slow          0.509        0.000
   func     hold   fast          0.055        0.000
   release cells removed     1124 (and 154526 fill cells, placed anew)
   release cells moved       0
   cells added               961
   nets routed again or new  1415
   chain lengths             975 976 975 975 975 975 975 975 (release 971 x 7, 970)
   router violations         0
   antenna violations        0

The stage took 2 minutes at 8 threads and wrote the same DEF (MD5
``3e856790...``) as the runs before it.

3 Sign-off
==========

Excerpt of ``build/eco/signoff_checks/signoff.log``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  gatesim      20 of 20 items passed, 431 s
   PASS  slack        78 of 78 items passed, 315 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=150.35 period_ns=8.695 setup_slack_ns=0.5628
            hold_slack_ns=0.063566 ...
   SIGNOFF PASS bdp_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0 in the same run: ``SIGNOFF PASS bdp_chip: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with the figures of
R07. The frozen check's figures and the ECO's goals (specification 19.5):

================  ========  ======
Figure            Value     Goal
================  ========  ======
cells_added       961       1,200
cells_removed     1,124     1,200
cells_moved       0         0
cells_resized     0         none
nets_rerouted     3,808     4,500
================  ========  ======

The table compares the main figures of the two releases, both from this
run.

===========================================  ================  ================
Figure                                       Release 1.0       Release 1.1
===========================================  ================  ================
Setup, func and bist, slow                   +0.553 ns         +0.563 ns
Hold, func and bist, slow / fast             +0.065 / +0.075   +0.064 / +0.070
Hold, shift, slow / fast                     +0.184 / +0.075   +0.144 / +0.070
Status pins, setup slow / hold fast          +0.687 / +0.142   +0.586 / +0.186
Core clock port skew, slow                   0.123 ns          0.130 ns
IR drop at the virus power, VDD / VSS        0.822 / 0.683%    0.826 / 0.690%
Power, virus detection phase, typical        150.0 mW          150.4 mW
Cell area                                    881,040 um2       885,920 um2
Cells at synthesis (sign-off's count)        37,232            37,342
Wire length                                  4.534 m           4.809 m
Clock pins                                   7,789             7,823
===========================================  ================  ================

The worst hold in func mode at the fast corner moved to the high-half BIST
data of bank 9 (``hist_bist_data[19]`` to ``A_BIST_DIN``), which the ECO
repaired to +0.070 ns.

4 Own checks on the ECO
=======================

Every own check passed on the ECO's database in the same run (48 steps,
``build/eco/signoff_checks/summary.txt``), and the 35 steps on release 1.0
gave the figures of R07. The table gives the ones that release 1.1 changes
or adds.

===================================  ============================================
Check                                Release 1.1
===================================  ============================================
Clock from the pad, slow             2.436 to 2.775 ns, skew 0.339 ns, tree slew
                                     0.322 ns (release 1.0: 2.413 to 2.740, 0.327)
Clock from the pad, fast             1.042 to 1.221 ns, skew 0.179 ns, tree slew
                                     0.167 ns (1.034 to 1.205, 0.171, 0.160)
IR at 1.25 x virus power             VDD 12.39 mV (1.032%), 89 instances over 1%;
                                     VSS 10.35 mV (0.863%); +0.07 and +0.10 mV
BIST, final netlist, no delays       pass, 18,443 cycles
BIST, slow / fast delays             pass, 18,445 / 18,444 cycles, 47,152 cells
                                     annotated, violations 151 / 52
                                     synchronizer, 15 / 4 scan data, 17 / 2
                                     settling, 0 real
Planted faults, RTL                  mask stuck at 1 and at 0, edge bridge, edge
                                     pattern: each found, register 0x00003fef
Planted faults, with delays          mask stuck at 1 and at 0, edge pattern: each
                                     found at both corners
``reset_clock``, slow / fast delays  pass; 246,124 / 246,106 out_clk phases, none
                                     short, shortest 8.245 / 8.269 ns; violations
                                     276 / 79 synchronizer, 10 / 3 scan data, 17
                                     / 0 settling, 10 / 0 in reset, 0 real
Scan flush                           8 chains of 975 and 976 flops flushed
Output phase, RTL                    1,027 changes, 0 not as out_clk fell, 0 as
                                     it rose
Output windows                       frame setup +1.259 ns, hold +7.833 ns;
                                     status setup +0.587 ns, hold +0.186 ns
Budgeted paths                       lane accumulate +2.815 ns, tracker +1.871 ns
Macro wires                          0 read words over a macro; 66 nets (9.4 mm)
                                     cross flat banks and tables (51, 8.5 mm in
                                     release 1.0); 348 of 348 stripes whole
Removed cells                        the committed list equals the patch's 1,124
ECO netlist against its synthesis    equivalent, scan_en and test_mode at 0
===================================  ============================================

The ten timing-check rows ``in reset`` are D setup misses of 57 ps at
``u_core/obs[1]`` at each of the ten core resets of the slow run, one core
period after the reset reaches the core, while the register's asynchronous
reset holds it cleared. They read as real before the classifier learned the
bench's reset times, as did 11 rows on a FIFO synchronizer's first stage
whose D and SCE limits are equal; SCE is held low in these runs.

5 Release
=========

``signoff run signoff/bdp_chip_eco.toml -D flow=eco/flow --release --out
build/signoff_release_eco`` ran on the same build folder after the run.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 811 s
   PASS  lvs          25 of 25 items passed, 1552 s
   PASS  drc          3 of 3 items passed, 1759 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1140 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bdp_chip-eco: 31 passed; not applicable: rebuilt, levels, faults

At a release the activity bench does not count, so the mutant check passed
with the survivors of release 1.0, the framer's clock enable stuck at 1
among them. Release 1.1 is this run's ECO at commit 5e06a55.

6 Open after this run
=====================

- Review E2: the functional mask nets are tested by neither BIST nor scan.
- The out_clk phase assertion allows 0.5 ns, and the output path's rise and
  fall difference takes 0.45 ns at the slow corner.
- At a core reset the status, observation and BIST pins clear up to 15.8 ns
  after the edge with the slow delays, beyond their 12 ns; release 1.0
  behaves the same, and the path is not timed.
- The patch script took 2,259 inputs as unchanged by random simulation; the
  equivalence checks prove the result, not the script.
- Wire length rose by 275 mm (6%) by the sign-off's count; not broken down.
- Not run on the ECO: the placed-design target check (fill cells in the
  keep-outs of a routed DEF), and a core reset run with delays on release
  1.0's netlist inside ``make signoff`` (it was run by hand, section 1).
