.. ============================================================================
.. r03_first_clock_tree.rst : first clock tree and global route
.. ============================================================================

=====================================
R03 First Clock Tree and Global Route
=====================================

The first run of the clock-tree and global-routing stages (commit a262b8b,
flow folder of its own) reached global routing with overflow, so detailed
routing was not started. The tree builder of the router's tool set built all
three trees in clusters of at most eight sinks. Setup was repaired after the
tree, then hold with a 0.1 ns margin for the SRAM inputs.

The table gives the slow-corner setup and fast-corner hold in func and bist,
which read the same.

=====================  =================  ================
Stage                  Setup WNS / TNS    Hold WNS / TNS
=====================  =================  ================
After the tree         -1.614 / -10.95    -0.860 / -8.46
Global route           -1.620 / -12.77    -0.683 / -37.46
=====================  =================  ================

The worst setup paths end at the ``status`` and ``obs`` pins, whose budget
of 0.5 ns leaves too little of the period after 3 ns of clock insertion and
4.1 ns in an output pad driving 5 pF. At global route the lanes' internal
paths reach -0.81 ns. The worst hold paths are the frame outputs against the
forwarded clock and, at global route, lane registers.

The clock report reads the insertion from each clock pad to every flop and
SRAM clock pin at the slow corner.

==========  =======  ===============  ==========  ========
Clock       Sinks    Insertion (ns)   Skew (ns)   Limit
==========  =======  ===============  ==========  ========
core_clk    7,762    2.79 to 3.61     0.82        3.5, 0.6
rx_clk      583      2.97 to 3.26     0.29        0.5 [1]_
ring_clk    322      2.97 to 3.14     0.17        --
==========  =======  ===============  ==========  ========

.. [1] The plan's bound on the rx_clk tree after its pad and test mux.

Global routing found 11,641 congested gcells (59,793 of overflow), along the
spine near x = 1,430 um and along the lower edges of the north banks. Global
routing of the placed database before any tree already overflows, so the
cause lies in placement and the floorplan, not only in the tree. Opening the
pods' fences during the tree halved the tree's wire and overflow fell from
21,170 to 7,941 tracks over 115%, but skew rose to 1.21 ns and SRAM data hold
missed by 0.97 ns, so the fences stayed closed.

Open after this run: the spine trunk is not built by script in its reserved
sites (only 11 tree cells landed there); insertion and skew of the core
clock, the rx_clk tree and the status and frame port timing miss; routing
overflows.
