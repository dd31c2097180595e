.. ============================================================================
.. r07_signoff_delays.rst : sign-off repeated with the delay-annotated BIST
.. ============================================================================

============================
R07 Sign-off with Delays
============================

This run rebuilt the chip from a fresh clone of commit 2d283cd with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads, and
the release run of the sign-off command then ran on the same build folder.
It repeats R06 after three changes that do not touch the design: the
router's own commands and options moved into the tool hook, the clock check
lists the slew at every tree pin, and the memory BIST runs on the final
netlist with the routed delays of the slow and fast corners.

1 Changes since R06
===================

**Tool hook.** The layout scripts called a few commands and options that only
the place-and-route tool has (the placement seed, the tree's skew and slew
bounds, the trunk's layers, the detailed route's time limit and check, the
routed timing repair). They now call procs of a hook in ``tools/``, and the
seed takes the name ``OR_SEED``. The commands run are the same. Every stage's
DEF of this run, from placement to ``eco``, is byte for byte that of R06
(``12_eco.def``: MD5 ``d650f434...``), and so are the sign-off figures below.

**BIST with routed delays.** The hand-off views now hold an SDF file per
corner, written in the corner's own session. The BIST run of the chip
testbench runs on the final netlist with the slow corner's maximum delays
and with the fast corner's minimum delays, with timing checks on. A run
passes when the bench passes, every entry of the SDF is applied and no
timing-check violation is real (bdp_chip build tools, section 6).

**Clock tree slew.** The clock check writes the rise and fall slew of every
pin of the core clock tree, from the pad's core side to the sinks, per mode
and corner, and reports the largest.

2 Sign-off
==========

Excerpt of ``build/signoff_checks/signoff.log``:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 204 s
   PASS  slack        78 of 78 items passed, 216 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 907 s
   PASS  lvs          25 of 25 items passed, 1443 s
   PASS  drc          3 of 3 items passed, 1698 s
   figures: ... power_mw=149.99 period_ns=8.695 setup_slack_ns=0.55266
            hold_slack_ns=0.065159 ...
   SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The 19 figures written to the record file equal those of R06. The worst
slack of each mode and corner is therefore that of R06: setup +0.553 ns slow,
+1.104 ns typical and +1.193 ns fast in func and bist, +16.926 ns slow in
shift and capture, hold +0.065 ns slow and +0.075 ns fast, TNS 0 everywhere.

3 Memory BIST with routed delays
================================

The table gives the two runs on the final netlist (``check-bist-sdf-slow``
and ``check-bist-sdf-fast``).

=============================  ===================  ===================
Item                           Slow, max delays     Fast, min delays
=============================  ===================  ===================
Cells annotated                46,598 of 46,598     46,598 of 46,598
Path delays applied            168,706 of 168,706   168,706 of 168,706
Wire delays applied            122,536 of 122,536   122,536 of 122,536
Timing checks applied          148,365 of 148,365   148,368 of 148,368
Macro shells matched           14 of 14             14 of 14
Violations, synchronizer       158                  57
Violations, scan data          26                   4
Violations, settling           31                   2
Violations, real               0                    0
BIST                           done after 10,253    done after 10,252
                               cycles, pass         cycles, pass
Simulation time                101 s                108 s
=============================  ===================  ===================

The stuck data bit and the bridge of two bits were found at both corners
(BIST register ``0x00003fef`` and ``0x00003dff``), and a hold limit raised to
1 ns on one collar register in a copy of the fast SDF gave real violations
there, so the check failed as it must. The seven targets took 13.0 minutes.

4 Clock from the pad
====================

The table gives insertion and skew from the core clock pad to every flop and
SRAM clock pin, and the largest slew at any pin of the tree (pad's core side
to the sinks), with R04's tree builder's tree beside them. Every mode reads
the same, since the test modes only add the receive and ring domains'
sinks (7,805 in place of 6,898).

=========  ======  =================  ==========  ==========  ===================
Corner     Modes   Insertion (ns)     Skew (ns)   Tree slew   R04 insertion, skew
=========  ======  =================  ==========  ==========  ===================
Slow       all     2.413 to 2.740     0.327       0.322 ns    2.538 to 2.967,
                                                              0.430
Fast       all     1.034 to 1.205     0.171       0.160 ns    1.166 to 1.370,
                                                              0.204
=========  ======  =================  ==========  ==========  ===================

At the slow corner the largest slew is at the clock pad's core output
(``u_pad_core_clk/p2c``), and 0.257 ns at the first tree buffer behind it
(``clkbuf_0__01050_/A``); at the fast corner it is 0.160 ns at
``clkbuf_2_0_0__01032_/A``. The largest slew at a sink stays 0.116 and
0.047 ns. The limits are 3.5 ns of insertion and 0.6 ns of skew; the
constraints set no clock slew limit, and sign-off's electrical check holds
every tree pin to its Liberty limit. R04's tree slews were not measured.

5 Release
=========

``signoff run signoff/bdp_chip.toml -D flow=flow --release --out
build/signoff_release`` ran on the same build folder after the run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 782 s
   PASS  drc          3 of 3 items passed, 1627 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1140 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bdp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record item compared the run's 19 figures and two more with the file
and found them equal. Release 1.0 stays that of R06 (commit 50b9088); this
run shows that commit 2d283cd, whose layout is the same, passes too.

6 Open after this run
=====================

- The output windows that the SDF runs pass to the bench were measured on
  this layout with about 1 ns of margin. Only their 12 ns ends come from the
  constraints.
- The bench reads ``bist_fail`` as ``bist_done`` rises. With the slow
  delays ``bist_fail`` reaches its pin about 0.2 ns later, so the planted
  faults are caught through the BIST register, not the ``bist_fail`` pin.
- At the fast corner the status pins change up to 4.309 ns after the edge,
  39 ps before the bench samples them at the falling edge.
- The SRAM models have no specify block in their functional form, so the
  macros are timed at their pins by the simulator's macro shells and not by
  the kit's own macro checks.
- The SDF's wire delays come from the single extraction model, so they are
  almost equal at both corners; sign-off's 1.12 and 0.88 scaling is not in
  them.
