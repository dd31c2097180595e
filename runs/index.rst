.. ============================================================================
.. index.rst : table of the implementation runs
.. ============================================================================

==========
Run Table
==========

Each run that decided something has a record beside this table. Slack is at
the slow corner in func mode unless the record says otherwise.

=====  ==============  ========  ==========  ==========  =========  =========  =====  ===============  ========================
Run    Stage reached   Commit    WNS (ns)    TNS (ns)    Hold (ns)  Overflow   DRC    Std-cell area    Note
=====  ==============  ========  ==========  ==========  =========  =========  =====  ===============  ========================
R01    synthesis       6203ef8   -1.95 [1]_  n/a         n/a        n/a        n/a    557,725 um2      lane count set to 2
R02    placement       dd81c40   -4.61       -396.26     n/a        n/a        n/a    n/a              BIST data fan-out
R02    placement       a2bada5   -0.21 [2]_  -59.52      n/a        n/a        n/a    856,382 um2      target met
R03    global route    a262b8b   -1.62       -12.77      -0.68      59,793     n/a    n/a              overflow, tree skew
R04    GDS, sign-off   d7de190   0.03 [3]_   0.00        -0.94      0          7      873,897 um2      bus hold, M2 density
R05    GDS, sign-off   58b4a2e   0.55 [4]_   0.00        -0.05      1 [5]_     0      880,929 um2      status hold, 2 antennas
R06    GDS, sign-off   50b9088   0.55 [4]_   0.00        0.07       1 [5]_     0      881,044 um2      SIGNOFF PASS
R07    GDS, sign-off   2d283cd   0.55 [4]_   0.00        0.07       1 [5]_     0      881,044 um2      R06 again, BIST with SDF
R08    GDS, sign-off   5e06a55   0.56 [4]_   0.00        0.06       1 [5]_     0      885,920 um2      release 1.1 ECO, both pass
R09    analysis        71a5955   n/a         n/a         n/a        2 to 7     n/a    n/a              release 1.1 by cause
R10    GDS, sign-off   5cec8ec   0.55 [6]_   0.00        0.06       4 [5]_     0      873,060 um2      release 1.2, power missed
R11    GDS, sign-off   9e9283f   0.52 [6]_   0.00        0.06       5 [5]_     0      862,598 um2      release 1.2, all pass
R12    partial         9230ab6   0.11 [7]_   0.00        0.06       1 [5]_     n/a    856,863 um2      release 1.3, 8.0 ns trials
R13    GDS, sign-off   2e2093f   0.11 [7]_   0.00        0.06       1 [5]_     0      857,106 um2      release 1.3, both grades
R14    GDS, sign-off   6b5c1d4   0.10 [8]_   0.00        0.06       0          0      878,663 um2      releases 1.4, 1.4.1
R15    GDS, sign-off   6bd6b01   0.10 [9]_   0.00        0.06       0          0      878,663 um2      release 1.4.2, slow drop
R16    GDS, sign-off   144eb71   0.10 [10]_  0.00        0.06       0          0      878,663 um2      release 1.4.3, BIST end
R17    GDS, sign-off   702a8e9   0.10 [11]_  0.00        0.06       0          0      878,663 um2      fill, ring stacks, extra rules
=====  ==============  ========  ==========  ==========  =========  =========  =====  ===============  ========================

.. [1] Worst internal path at 2 lanes, by the synthesis estimate with ideal
   clocks. The output bus reads -2.86 ns there for lack of the output
   clock's latency.
.. [2] With the forwarded clock's pad delay added back to its group; the
   core clock reads +0.52 ns.
.. [3] Sign-off slack, worst over func and bist at the slow corner. Hold is
   the output bus against the forwarded clock; the DRC count is of Metal2
   density markers.
.. [4] Sign-off slack of the whole run from a clean checkout
   (``make signoff``), worst over func and bist at the slow corner; hold is
   ``status[1]`` at the fast corner in R05 and the worst of all modes and
   corners in R06 and R07 (+0.065 ns, slow). R08's row is release 1.1's
   ECO (+0.064 ns hold, slow); release 1.0 in R08 equals R07.
.. [5] Congested gcells where nets meet a bank's edge or corner (one up to
   R08, four in R10, five in R11 after the second routing of their nets, one
   in R12 and R13),
   which the detailed router routed clean (0 markers).
.. [6] Release 1.2's sign-off slack; releases 1.0 and 1.1 rebuilt in the same
   run with R08's DEF digests and figures.
.. [7] Release 1.3's sign-off slack at 125 MHz (+0.81 ns at 115 MHz); R12's
   row is attempt A by partial sign-off. In R13 releases 1.0 and 1.2 were
   rebuilt to R11's DEF digests and the release 1.1 ECO signed off again.
.. [8] Release 1.4.1's sign-off slack at 125 MHz in development runs, not
   from a clean checkout; release 1.4 reads +0.106 ns. The spare stage and
   the ECO route only their own nets with every other wire held, so the
   global router's congestion of release 1.3 stands unchanged.
.. [9] Release 1.4.2's sign-off slack at 125 MHz in development runs, not
   from a clean checkout; the ring change touches supply wiring alone. The
   same run took power and drop of releases 1.0 to 1.4.1 at the slow corner.
.. [10] Release 1.4.3's sign-off slack at 125 MHz (+0.099 ns) in development
   runs, not from a clean checkout; the ECO routes only its 13 nets with
   every other wire held.
.. [11] Release 1.4.3's sign-off slack at 125 MHz (+0.099 ns) in development
   runs, not from a clean checkout, with the kit's extra rules in DRC;
   releases 1.4.2 and 1.4.3 signed off again at both grades, and DRC alone
   on the new GDS of releases 1.3, 1.4 and 1.4.1.
