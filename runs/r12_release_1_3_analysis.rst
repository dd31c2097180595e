.. ============================================================================
.. r12_release_1_3_analysis.rst : release 1.2 at 8.0 ns and the first layouts
.. ============================================================================

===========================================================
R12 Release 1.3: Analysis at 8.0 ns and the First Layouts
===========================================================

This run read release 1.2's routed database of run R11 at 8.0 ns, traced
the flow's three offsets from sign-off to their causes, laid a trial out at
8.0 ns to global routing with release 1.2's flow, and then laid release 1.3
out twice with the corrected flow on development builds at 8 threads. The
targets that follow from it are specification 21.

1 Release 1.2 at 8.0 ns
=======================

``release_1_3/flow/report_budgets.tcl`` read run R11's sign-off database with
sign-off's slow SPEF and release 1.3's 125 MHz constraints, func and bist in
sessions of their own. Three endpoints fail, all in lane solvers:

::

    group                        endpoints  worst (ns) depth at worst   under 0 under target
    history read, BIST collar          197       0.136             16         0         0
    history read, lanes                  2       0.292             14         0         0
    status pins                          2       0.058             20         0         0
    lanes                               17      -0.174             27         3         5
    other                                2       0.035             25         0         2

    Endpoints by slack, 0.1 ns bins
      -0.2 to -0.1 ns       2
      -0.1 to +0.0 ns       1
      +0.0 to +0.1 ns       5
      +0.1 to +0.2 ns      32
      +0.2 to +0.3 ns     180

The worst is ``g_lane[0]`` from ``tag_offset[15]`` to ``s_mag[6]``, 27 cells
deep. The other groups (table read, output bus, divider, tracker, BIST) have
no endpoint under +0.30 ns. Bank by bank, the collar's capture binds in every
history bank, at +0.136 to +0.441 ns, and the functional capture has +0.292
to +0.512 ns; the macros' clock-to-output is 6.79 to 6.82 ns at their load.
Specification 21.3 gives the table.

2 Flow against sign-off
=======================

Each offset was measured on run R11's database, one change at a time, in
the flow's timer.

=====================================================  ============  ===========
Reading                                                Receive hold  Core setup
=====================================================  ============  ===========
Sign-off (run R11)                                     +0.145        +0.521
Sign-off's SPEF, func and slow alone                   +0.147        +0.514
Sign-off's SPEF, four modes at both corners            +0.147        +0.514
The flow's SPEF (platform vias, 2 ohms)                +0.225        +0.582
The flow's extraction with the LEF's vias (20 ohms)    +0.146        +0.418
=====================================================  ============  ===========

The number of loaded modes and corners changes nothing. The platform's RC
file lowers every via's resistance tenfold in the database, and the flow's
extraction took that value; sign-off sets the LEF's values again. OpenROAD's
extraction of the routed DEF with the LEF's via values, as sign-off runs it,
gave a SPEF equal to sign-off's line for line after the header, so release
1.3's last stage reads that extraction (``release_1_3/flow/extract.tcl``).

The clock tuning's estimates read each core clock sink against sign-off:

==========================================  ==========  ==========  ================
Estimate                                    Mean (ns)   Spread      Latest sink (ns)
==========================================  ==========  ==========  ================
The platform's wire values                  +0.285      0.096       3.078
Extraction rules, platform vias             -0.165      0.048       2.627
Extraction rules, LEF vias                  -0.090      0.044       2.720
Same, against the nominal extraction        +0.001      0.036       2.720 (2.746)
Sign-off's slow corner                      --          --          2.864
==========================================  ==========  ==========  ================

The remaining -0.090 ns is sign-off's 1.12 times the capacitance at the slow
corner. Release 1.3's stages take the rules and the LEF's vias
(``tools/rc_1_3.tcl``).

3 Trial at 8.0 ns
=================

The trial synthesized the patched RTL at 8.0 ns and laid it out with release
1.2's flow to global routing. Release 1.0's scan stage stopped on it with
chains of 976 and 974 flops: a synchronizer pair at the end of a chain's slab
overfilled it. Release 1.3's copy of the scan stage takes the next single
flop in its place. At global routing the trial and release 1.2's flow at
8.695 ns compare as below (cell counts of ``cell-kinds``).

========================  ===========  ===========
Cells                     Trial        Release 1.2
========================  ===========  ===========
Synthesized               37,325       37,266
Clock tree                1,530        1,557
Reset and scan trees      1,668        1,675
Hold buffers              879          774
Repair buffers            6,217        6,224
Synthesis cells removed   -2,227       -1,980
Layout                    46,168       46,292
Setup at global routing   -0.225 ns    +0.811 ns
Congested gcells          1            --
========================  ===========  ===========

The trial's worst path runs from the core reset synchronizer through about
45 buffers of its tree to the enable of ``u_core/u_gate``'s clock gate.
Specification 21.5 derives the goals from these figures and release 1.2's
trials.

4 Release 1.3 layouts
=====================

Attempt A is the corrected flow as committed in 9230ab6, with the last
stage's hold repair at +0.05 ns. It was judged by partial sign-offs
(placement, parasitics, electrical, slack, power, ir) at both grades.
Attempt B, which raised the hold repair to +0.06 ns (specification 21.4,
finding K2), is in run record R13.

=======================  ========  =======  ==========  ========  ========  ==========  ==========
Attempt                  Power mW  Cells    Area um2    Setup ns  Hold ns   IR 1.25x    IR 1.25x
                         115 MHz                        125 MHz             125 MHz     115 MHz
=======================  ========  =======  ==========  ========  ========  ==========  ==========
Release 1.2 (R11)        147.88    46,509   862,598     -0.174    +0.060    --          1.016%
A                        147.21    45,583   856,863     +0.108    +0.056    1.078%      0.994%
Goals and bounds         150.20    49,000   903,100     +0.05     +0.05     2%          1.032%
=======================  ========  =======  ==========  ========  ========  ==========  ==========

Attempt A's power at 125 MHz is 159.61 mW. Its clock tuning took the latest
sink from 2.575 to 2.551 ns on the new estimates, where release 1.2's had
taken 0.14 ns: 1,074 sinks had no single move that brought them earlier.
Its hold is the receive bus (``rx_data[20]`` into ``u_core/u_fifo``) at
the slow corner, now repaired with the rest. Its one congested gcell at
global routing straddles the top edge of bank 3 (``u_pod_1``), where the
macro leaves no vertical track and one net crosses it; the detailed router
routed it with 0 markers. Every history bank's read meets its budget but
bank 9's collar read, 7 ps over 0.76 ns at +0.173 ns of slack.

5 Not run
=========

The development builds ran no DRC, LVS, antenna or gate-level sign-off
checks; those run in the release run.
