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
=====  ==============  ========  ==========  ==========  =========  =========  =====  ===============  ========================

.. [1] Worst internal path at 2 lanes, by the synthesis estimate with ideal
   clocks. The output bus reads -2.86 ns there for lack of the output
   clock's latency.
