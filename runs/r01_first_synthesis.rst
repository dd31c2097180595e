.. ============================================================================
.. r01_first_synthesis.rst : first synthesis and the choice of lane count
.. ============================================================================

=====================================
R01 First Synthesis and Lane Count
=====================================

The first synthesis of the complete RTL (commit 6203ef8) was run at both
legal lane counts, at the slow corner against the func constraints, with
registers kept and clock gates instantiated. The counts below are the
standard cells of the synthesized netlist, pads and macros aside.

==========================  ===========  ===========
Figure                      4 lanes      2 lanes
==========================  ===========  ===========
Standard cells              44,966       30,378
Without buffers and ties    43,244       29,004
Registers                   8,568        6,939
Standard-cell area (um2)    761,379      557,725
==========================  ===========  ===========

A lane synthesizes to about 7,400 cells without buffers, against the 5,000
that the plan allowed for. Its four sample products, the five accumulators
and their best-segment copies, and the solve datapath are all required by
the specification. Placement adds scan flops, clock buffers and repair
buffers, which other IHP blocks put at 15 to 20% of the synthesized count.
That gives about 52,000 placed cells at 4 lanes and about 35,000 at 2
lanes, so 2 lanes comes nearest the planned 32,000. ``NUM_LANES`` is set to
2 in ``bdp_core``.

At 2 lanes a ping's detection takes 6,178 to 6,205 core cycles in the chip
smoke test, so ``detect_cycles * lanes / 4`` is about 3,100, within the goal
of 4,100. The minimum ping gap at the receive pins becomes 9,000 rx_clk
cycles (specification, section 6.3).

The synthesis estimate (ideal clocks, wires from the LEF) shows internal
misses of up to 1.95 ns in the lanes: a 16 x 12 sample product built as one
carry chain and the accumulate loops built as ripple adders. The output bus
shows 2.9 ns of miss because synthesis takes the generated output clock as
ideal, which sign-off timing does not. The lane paths are to be fixed in the
RTL before placement.
