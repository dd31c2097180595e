.. ============================================================================
.. r02_first_placement.rst : placement timing and the BIST fan-out fix
.. ============================================================================

==================================
R02 Placement and BIST Fan-Out
==================================

The first placement of the two-lane netlist (after the lane pipelining of
commit d001fef) missed the core clock by 4.61 ns at the slow corner in func
and bist. The worst path ran from the BIST data flop to ``A_BIST_DIN`` of a
history bank through 40 repair buffers:

.. code-block:: text

   u_core/u_mbist/hist_bist_data$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)       0.39
   rebuffer6822/Y ... rebuffer6919/X (40 buffers and inverters)      13.36
   u_core/u_pod_2/g_banks.u_hist_6/u_macro/A_BIST_DIN[32]            13.82
   slack (VIOLATED)                                                  -4.61

One flop drove the data pins of all twelve banks, 768 pins spread over the
die, and repair strung buffers along that net. With one data flop for each
bank the miss fell to 0.92 ns, and the next path was the single expected
value that fed the compare of every collar (fanout 768, 3.47 ns of output
delay on the flop). Each collar now keeps the expected value of the read in
flight. Both changes are in the RTL (commit a18422f).

The table gives the slow-corner figures before and after. Before the clock
tree the forwarded clock is ideal while its data already pass their pads, so
its group reads short by the clock pad's delay (3.70 ns); the verdict adds
that delay back.

===============================  ============  ============
Figure                           Before        After
===============================  ============  ============
core_clk WNS, func and bist      -4.607 ns     +0.518 ns
out_clk WNS with its pad         -0.057 ns     -0.208 ns
rx_clk WNS                       +2.277 ns     +1.470 ns
TNS as read (out_clk ideal)      -396.259 ns   -59.524 ns
Placed standard cells            --            44,693
Utilization (cells and macros)   --            55.7%
===============================  ============  ============

The target at placement is a WNS no worse than -0.43 ns in func and bist,
which is met at -0.208 ns (commit a2bada5). The TNS as read is all on the
output bus, which the clock tree's latency of the forwarded clock will move.

History read paths. Every ``A_DOUT`` bit feeds the lane's capture flop and
the BIST collar's. The worst read slack is +0.72 ns (collar, bank 5) and
+1.03 ns (lane). Of the 672 lane captures, 457 lie within 50 um of their
pins. The flat banks reach at most 78 um, but the turned banks (2, 5, 8 and
11) reach 225 to 316 um, because the placer spreads their capture flops
along the channel. This misses the plan's 50 um but not timing, and stays
open for the clock-tree stage.

Not checked at this stage: hold, clock insertion and skew (no tree yet),
routing congestion.
