.. ============================================================================
.. integration.rst : Durgan-BDP integration notes for a receiving chip team
.. ============================================================================

===============================
Durgan-BDP Integration Notes
===============================

1 Design
========

Durgan-BDP (``bdp_chip``) is a full chip in IHP SG13G2 on a die of
2,982 x 2,982 um, with a ring of 96 pads, 24 on each side, and a seal ring
at the die edge. The core runs from one supply and the pads from a second
one. Four clocks enter or leave the chip: the core clock at 125 MHz or
115 MHz by grade, the receive clock at 100 MHz, the register ring clock at
20 MHz and the forwarded output clock at half the core clock. Releases 1.0
to 1.2 run at 115 MHz. Release 1.3 adds the 125 MHz grade, and one routed
layout serves both grades (Durgan-BDP Bottom-Detection Processor,
section 21). Function, modes and registers are given in Durgan-BDP
Bottom-Detection Processor and in Durgan-BDP Ports and Ring Registers. These
notes give what a team needs to place the chip on a package and a board and
to time it there.

2 Hand-off views
================

``make views`` builds the views below from the closed layout into the
folder ``views`` beside the final database. A missing or empty view fails
the target, and the folder also holds ``bdp_chip.sha256`` with the checksum
of every view. The logs and the models' copy of the constraints stay in its
``work`` folder. None of the views is kept under version control. The views
of release 1.1, the functional ECO on release 1.0's layout, are built the
same way by ``make eco-views`` into ``build/eco/flow/views``, and those of
release 1.2, the new layout of release 1.1's function, by ``make r12-views``
into ``build/r12/flow/views``.

Release 1.3 has one set of views for each grade. ``make r13-views`` builds
the set of the 125 MHz grade into ``build/r13/flow/views``, and
``make RELEASE=1.3 GRADE=115 views`` the set of the 115 MHz grade into
``build/r13/grade_115/views``. The constraints (``bdp_chip_<mode>.sdc``) and
the timing models (``bdp_chip_<corner>.lib``) of each set follow the
constraints of its grade. The GDS, the LEF, the netlists, the parasitics and
the delays of both sets come from the same routed layout. In both sets each
corner's timing model is written in a session of its own, so that the fast
corner's model does not take the slow corner's delays (section 2.3).

Releases 1.4 and 1.4.1 have their sets in the same way, in
``build/r14/views`` and ``build/r14/grade_115/views``, and in
``build/r141/views`` and ``build/r141/grade_115/views``. ``make signoff``
builds both sets of both releases as steps of their sign-off, and ``make
signoff-earlier`` those of releases 1.0 to 1.3. Release 1.3 is the released
layout (run R13), so a receiving team takes release 1.3's views of the grade
that it buys until release 1.4.1 is released. Its pins, pads and die are
release 1.1's, and releases 1.4 and 1.4.1 keep them.

==========================  ========================================================
File                        Content
==========================  ========================================================
``bdp_chip.gds``            layout with pad ring, seal ring and metal fill
``bdp_chip.lef``            abstract of the die, pins at the bond pads
``bdp_chip.v``              netlist without supply pins
``bdp_chip_pg.v``           netlist with supply pins
``bdp_chip_<corner>.lib``   timing model of the chip in func mode, one file a corner
``bdp_chip_<corner>.spef``  parasitics of the routed design, one file a corner
``bdp_chip_<corner>.sdf``   cell and wire delays of the routed design, one file a corner
``bdp_chip_<mode>.sdc``     constraints of func, bist, shift and capture
==========================  ========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, the three corners of sign-off. The memories' fast
views are at -55 C.

2.1 LEF abstract
----------------

The abstract is a macro of class ``BLOCK`` as large as the die. Each of the
76 signal pins is the 70 x 70 um TopMetal2 opening of its bond pad, and so
are the pins ``IOVDD`` (5 pads) and ``IOVSS`` (3 pads). The pins ``VDD`` and
``VSS`` hold their 6 bond pads each, but also the TopMetal2 stripes of the
core grid and the TopMetal2 connections from the core ring to the pads, so
a tool that bonds to pins must take only the 70 x 70 um squares. All other
metal is given as obstructions on Metal1 to TopMetal2. The target checks
that every port shape of the routed database, bond pads and stripes alike,
stands in its pin.

2.2 Netlists
------------

Both netlists leave out the core fill cells and the fillers of the pad
ring. They keep the pads, the corner cells and the bond pads. In the
netlist without supply pins the bond pads of the supply pads are tied to
constants, because their nets are supplies. The target counts the cells of
each netlist against the database.

2.3 Timing models
-----------------

Each model is written in a session that holds only its corner's Liberty
and reads its own corner's SPEF, because with several corners loaded a
model takes the slow corner's clock-to-output at the fast corner too. The
models time func mode with every clock propagated. The board drivers of the
constraints (``set_driving_cell``, ``set_input_transition``) are left out of
the models' copy of them, since the model's tables run over the transition
at each input pin. Kept in, the clock pins' driver was counted into every
clock-to-output arc a second time (up to 22 ps at the slow corner on
``ring_sdo``, in the development layout of commit 03c57da).

Note the following limits of the models:

- ``out_clk`` has no arc, because the model writer gives none for the port
  of the forwarded clock. The output bus is timed against the core clock in
  the models, and its relation to ``out_clk`` is given in section 6.2.
- Path exceptions with ``-to`` or ``-through`` are left out by the tool.
  Some bits of ``rx_data[7:0]`` therefore carry setup and hold arcs to
  ``core_clk`` or ``ring_clk`` besides those to ``rx_clk``. They are the
  scan data paths into the first flop of a chain, which func mode bounds by
  a maximum delay from ``rx_clk`` of two core periods. A functional board
  can ignore them.

2.4 Parasitics
--------------

The extraction rules of the PDK's platform hold a single model, so the
three SPEF files are one extraction, named by corner. They differ only in
the last digits of a few coupling capacitances, as two runs of the
extraction do. The minimum and maximum RC with which sign-off times the fast
and slow corners are not in them.

2.5 Delays
----------

Each corner's SDF is written in the session of its timing model, with only
that corner's Liberty loaded, from the parasitics of section 2.4. Unlike the
models, it is timed in func mode with the board drivers and loads of the
constraints, so the pads' delays hold the board's 1.0 ns edges. It covers
all 46,597 cells with timing arcs, the 14 memories and 76 pads among them,
and uses ``/`` as the divider, with names escaped as in the netlists. Because
the wires come from one extraction, their delays are almost equal at both
corners. The SDF of the slow and fast corners times the memory BIST run on
the final netlist at sign-off.

2.6 Constraints
---------------

Each mode's file is written by the timer after its source has been read on
the routed database, with every clock propagated. The target reads each
written file back as a mode of its own and requires that its worst paths,
20 a path group for setup and for hold, have the endpoints and slack of
the source's.

3 Pads
======

Pads are numbered on each side, north and south from west to east, east
and west from north to south, as in Durgan-BDP Bottom-Detection Processor,
section 14. Coordinates are bond pad centres in um from the lower left
corner of the die. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, and ``ring_sdo`` uses ``sg13g2_IOPadOut30mA``.

The table below is generated by ``scripts/pad_table.py`` from the routed
DEF of the layout of commit 03c57da and is not edited by hand. It is
generated again from the closing layout.

.. pad table begin: written by scripts/pad_table.py from the routed DEF

=====  ===  ================  =====================  =======================  =======  =======
Side   No.  Signal            Pad instance           Pad cell                 X (um)   Y (um)
=====  ===  ================  =====================  =======================  =======  =======
North  1    ``rx_data[20]``   ``u_pad_rx_data_20``   ``sg13g2_IOPadIn``       387.00   2877.00
North  2    ``rx_data[21]``   ``u_pad_rx_data_21``   ``sg13g2_IOPadIn``       483.00   2877.00
North  3    ``rx_data[22]``   ``u_pad_rx_data_22``   ``sg13g2_IOPadIn``       579.00   2877.00
North  4    ``rx_data[23]``   ``u_pad_rx_data_23``   ``sg13g2_IOPadIn``       675.00   2877.00
North  5    ``rx_data[24]``   ``u_pad_rx_data_24``   ``sg13g2_IOPadIn``       771.00   2877.00
North  6    ``rx_data[25]``   ``u_pad_rx_data_25``   ``sg13g2_IOPadIn``       867.00   2877.00
North  7    ``rx_data[26]``   ``u_pad_rx_data_26``   ``sg13g2_IOPadIn``       963.00   2877.00
North  8    ``rx_data[27]``   ``u_pad_rx_data_27``   ``sg13g2_IOPadIn``       1059.00  2877.00
North  9    ``rx_data[28]``   ``u_pad_rx_data_28``   ``sg13g2_IOPadIn``       1155.00  2877.00
North  10   ``rx_data[29]``   ``u_pad_rx_data_29``   ``sg13g2_IOPadIn``       1251.00  2877.00
North  11   ``rx_data[30]``   ``u_pad_rx_data_30``   ``sg13g2_IOPadIn``       1347.00  2877.00
North  12   ``rx_data[31]``   ``u_pad_rx_data_31``   ``sg13g2_IOPadIn``       1443.00  2877.00
North  13   ``IOVSS``         ``u_pad_iovss_n``      ``sg13g2_IOPadIOVss``    1539.00  2877.00
North  14   ``status[0]``     ``u_pad_status_0``     ``sg13g2_IOPadOut16mA``  1635.00  2877.00
North  15   ``status[1]``     ``u_pad_status_1``     ``sg13g2_IOPadOut16mA``  1731.00  2877.00
North  16   ``VDD``           ``u_pad_vdd_n0``       ``sg13g2_IOPadVdd``      1827.00  2877.00
North  17   ``VSS``           ``u_pad_vss_n0``       ``sg13g2_IOPadVss``      1923.00  2877.00
North  18   ``status[2]``     ``u_pad_status_2``     ``sg13g2_IOPadOut16mA``  2019.00  2877.00
North  19   ``status[3]``     ``u_pad_status_3``     ``sg13g2_IOPadOut16mA``  2115.00  2877.00
North  20   ``status[4]``     ``u_pad_status_4``     ``sg13g2_IOPadOut16mA``  2211.00  2877.00
North  21   ``IOVDD``         ``u_pad_iovdd_n``      ``sg13g2_IOPadIOVdd``    2307.00  2877.00
North  22   ``VDD``           ``u_pad_vdd_n1``       ``sg13g2_IOPadVdd``      2403.00  2877.00
North  23   ``VSS``           ``u_pad_vss_n1``       ``sg13g2_IOPadVss``      2499.00  2877.00
North  24   ``core_clk``      ``u_pad_core_clk``     ``sg13g2_IOPadIn``       2595.00  2877.00
East   1    ``IOVDD``         ``u_pad_iovdd_e0``     ``sg13g2_IOPadIOVdd``    2877.00  2595.00
East   2    ``out_data[15]``  ``u_pad_out_data_15``  ``sg13g2_IOPadOut16mA``  2877.00  2499.00
East   3    ``out_data[14]``  ``u_pad_out_data_14``  ``sg13g2_IOPadOut16mA``  2877.00  2403.00
East   4    ``out_data[13]``  ``u_pad_out_data_13``  ``sg13g2_IOPadOut16mA``  2877.00  2307.00
East   5    ``out_data[12]``  ``u_pad_out_data_12``  ``sg13g2_IOPadOut16mA``  2877.00  2211.00
East   6    ``out_data[11]``  ``u_pad_out_data_11``  ``sg13g2_IOPadOut16mA``  2877.00  2115.00
East   7    ``out_data[10]``  ``u_pad_out_data_10``  ``sg13g2_IOPadOut16mA``  2877.00  2019.00
East   8    ``out_data[9]``   ``u_pad_out_data_9``   ``sg13g2_IOPadOut16mA``  2877.00  1923.00
East   9    ``out_data[8]``   ``u_pad_out_data_8``   ``sg13g2_IOPadOut16mA``  2877.00  1827.00
East   10   ``VDD``           ``u_pad_vdd_e``        ``sg13g2_IOPadVdd``      2877.00  1731.00
East   11   ``out_valid``     ``u_pad_out_valid``    ``sg13g2_IOPadOut16mA``  2877.00  1635.00
East   12   ``out_clk``       ``u_pad_out_clk``      ``sg13g2_IOPadOut16mA``  2877.00  1539.00
East   13   ``out_last``      ``u_pad_out_last``     ``sg13g2_IOPadOut16mA``  2877.00  1443.00
East   14   ``VSS``           ``u_pad_vss_e``        ``sg13g2_IOPadVss``      2877.00  1347.00
East   15   ``out_data[7]``   ``u_pad_out_data_7``   ``sg13g2_IOPadOut16mA``  2877.00  1251.00
East   16   ``out_data[6]``   ``u_pad_out_data_6``   ``sg13g2_IOPadOut16mA``  2877.00  1155.00
East   17   ``out_data[5]``   ``u_pad_out_data_5``   ``sg13g2_IOPadOut16mA``  2877.00  1059.00
East   18   ``out_data[4]``   ``u_pad_out_data_4``   ``sg13g2_IOPadOut16mA``  2877.00  963.00
East   19   ``out_data[3]``   ``u_pad_out_data_3``   ``sg13g2_IOPadOut16mA``  2877.00  867.00
East   20   ``out_data[2]``   ``u_pad_out_data_2``   ``sg13g2_IOPadOut16mA``  2877.00  771.00
East   21   ``out_data[1]``   ``u_pad_out_data_1``   ``sg13g2_IOPadOut16mA``  2877.00  675.00
East   22   ``out_data[0]``   ``u_pad_out_data_0``   ``sg13g2_IOPadOut16mA``  2877.00  579.00
East   23   ``IOVSS``         ``u_pad_iovss_e``      ``sg13g2_IOPadIOVss``    2877.00  483.00
East   24   ``IOVDD``         ``u_pad_iovdd_e1``     ``sg13g2_IOPadIOVdd``    2877.00  387.00
South  1    ``IOVDD``         ``u_pad_iovdd_s0``     ``sg13g2_IOPadIOVdd``    387.00   105.00
South  2    ``rst_rx_n``      ``u_pad_rst_rx_n``     ``sg13g2_IOPadIn``       483.00   105.00
South  3    ``test_mode``     ``u_pad_test_mode``    ``sg13g2_IOPadIn``       579.00   105.00
South  4    ``scan_en``       ``u_pad_scan_en``      ``sg13g2_IOPadIn``       675.00   105.00
South  5    ``VDD``           ``u_pad_vdd_s0``       ``sg13g2_IOPadVdd``      771.00   105.00
South  6    ``VSS``           ``u_pad_vss_s0``       ``sg13g2_IOPadVss``      867.00   105.00
South  7    ``ring_clk``      ``u_pad_ring_clk``     ``sg13g2_IOPadIn``       963.00   105.00
South  8    ``ring_cs_n``     ``u_pad_ring_cs_n``    ``sg13g2_IOPadIn``       1059.00  105.00
South  9    ``ring_sdi``      ``u_pad_ring_sdi``     ``sg13g2_IOPadIn``       1155.00  105.00
South  10   ``ring_sdo``      ``u_pad_ring_sdo``     ``sg13g2_IOPadOut30mA``  1251.00  105.00
South  11   ``rst_ring_n``    ``u_pad_rst_ring_n``   ``sg13g2_IOPadIn``       1347.00  105.00
South  12   ``IOVSS``         ``u_pad_iovss_s``      ``sg13g2_IOPadIOVss``    1443.00  105.00
South  13   ``rst_core_n``    ``u_pad_rst_core_n``   ``sg13g2_IOPadIn``       1539.00  105.00
South  14   ``bist_en``       ``u_pad_bist_en``      ``sg13g2_IOPadIn``       1635.00  105.00
South  15   ``bist_done``     ``u_pad_bist_done``    ``sg13g2_IOPadOut16mA``  1731.00  105.00
South  16   ``bist_fail``     ``u_pad_bist_fail``    ``sg13g2_IOPadOut16mA``  1827.00  105.00
South  17   ``VDD``           ``u_pad_vdd_s1``       ``sg13g2_IOPadVdd``      1923.00  105.00
South  18   ``VSS``           ``u_pad_vss_s1``       ``sg13g2_IOPadVss``      2019.00  105.00
South  19   ``obs[0]``        ``u_pad_obs_0``        ``sg13g2_IOPadOut16mA``  2115.00  105.00
South  20   ``obs[1]``        ``u_pad_obs_1``        ``sg13g2_IOPadOut16mA``  2211.00  105.00
South  21   ``obs[2]``        ``u_pad_obs_2``        ``sg13g2_IOPadOut16mA``  2307.00  105.00
South  22   ``obs[3]``        ``u_pad_obs_3``        ``sg13g2_IOPadOut16mA``  2403.00  105.00
South  23   ``obs[4]``        ``u_pad_obs_4``        ``sg13g2_IOPadOut16mA``  2499.00  105.00
South  24   ``IOVDD``         ``u_pad_iovdd_s1``     ``sg13g2_IOPadIOVdd``    2595.00  105.00
West   1    ``rx_data[19]``   ``u_pad_rx_data_19``   ``sg13g2_IOPadIn``       105.00   2595.00
West   2    ``rx_data[18]``   ``u_pad_rx_data_18``   ``sg13g2_IOPadIn``       105.00   2499.00
West   3    ``rx_data[17]``   ``u_pad_rx_data_17``   ``sg13g2_IOPadIn``       105.00   2403.00
West   4    ``rx_data[16]``   ``u_pad_rx_data_16``   ``sg13g2_IOPadIn``       105.00   2307.00
West   5    ``rx_data[15]``   ``u_pad_rx_data_15``   ``sg13g2_IOPadIn``       105.00   2211.00
West   6    ``rx_data[14]``   ``u_pad_rx_data_14``   ``sg13g2_IOPadIn``       105.00   2115.00
West   7    ``rx_data[13]``   ``u_pad_rx_data_13``   ``sg13g2_IOPadIn``       105.00   2019.00
West   8    ``rx_data[12]``   ``u_pad_rx_data_12``   ``sg13g2_IOPadIn``       105.00   1923.00
West   9    ``rx_data[11]``   ``u_pad_rx_data_11``   ``sg13g2_IOPadIn``       105.00   1827.00
West   10   ``rx_data[10]``   ``u_pad_rx_data_10``   ``sg13g2_IOPadIn``       105.00   1731.00
West   11   ``rx_valid``      ``u_pad_rx_valid``     ``sg13g2_IOPadIn``       105.00   1635.00
West   12   ``VDD``           ``u_pad_vdd_w``        ``sg13g2_IOPadVdd``      105.00   1539.00
West   13   ``rx_clk``        ``u_pad_rx_clk``       ``sg13g2_IOPadIn``       105.00   1443.00
West   14   ``VSS``           ``u_pad_vss_w``        ``sg13g2_IOPadVss``      105.00   1347.00
West   15   ``rx_data[9]``    ``u_pad_rx_data_9``    ``sg13g2_IOPadIn``       105.00   1251.00
West   16   ``rx_data[8]``    ``u_pad_rx_data_8``    ``sg13g2_IOPadIn``       105.00   1155.00
West   17   ``rx_data[7]``    ``u_pad_rx_data_7``    ``sg13g2_IOPadIn``       105.00   1059.00
West   18   ``rx_data[6]``    ``u_pad_rx_data_6``    ``sg13g2_IOPadIn``       105.00   963.00
West   19   ``rx_data[5]``    ``u_pad_rx_data_5``    ``sg13g2_IOPadIn``       105.00   867.00
West   20   ``rx_data[4]``    ``u_pad_rx_data_4``    ``sg13g2_IOPadIn``       105.00   771.00
West   21   ``rx_data[3]``    ``u_pad_rx_data_3``    ``sg13g2_IOPadIn``       105.00   675.00
West   22   ``rx_data[2]``    ``u_pad_rx_data_2``    ``sg13g2_IOPadIn``       105.00   579.00
West   23   ``rx_data[1]``    ``u_pad_rx_data_1``    ``sg13g2_IOPadIn``       105.00   483.00
West   24   ``rx_data[0]``    ``u_pad_rx_data_0``    ``sg13g2_IOPadIn``       105.00   387.00
=====  ===  ================  =====================  =======================  =======  =======

.. pad table end

4 Supplies
==========

The chip has four supply nets, each with its own pads, as listed below. The
voltages are those of the sign-off corners.

=========  ===========================  =====  ===================================
Net        Pad cell                     Pads   Voltage
=========  ===========================  =====  ===================================
``VDD``    ``sg13g2_IOPadVdd``          6      core, 1.20 V (1.08 to 1.32 V)
``VSS``    ``sg13g2_IOPadVss``          6      core ground
``IOVDD``  ``sg13g2_IOPadIOVdd``        5      pads, 3.3 V (3.0 to 3.6 V)
``IOVSS``  ``sg13g2_IOPadIOVss``        3      pad ground
=========  ===========================  =====  ===================================

Every side carries ``VDD`` and ``VSS`` pads. The receive bus takes the whole
west side and the west half of the north side, so these carry no I/O
supply pad.

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are listed below with their periods at each grade (Durgan-BDP
Bottom-Detection Processor, section 21.1). ``rx_clk`` and ``ring_clk`` are
asynchronous to ``core_clk``. Every clock must run while its reset is
asserted.

============  ==========  ==================  ==================  ==================================
Clock         Direction   125 MHz grade       115 MHz grade       Use
============  ==========  ==================  ==================  ==================================
``core_clk``  in          8.0 ns              8.695 ns            core, in func and bist
``core_clk``  in          40 ns               40 ns               every domain, in shift and capture
``rx_clk``    in          10.0 ns (100 MHz)   10.0 ns (100 MHz)   receive FIFO write side
``ring_clk``  in          50.0 ns (20 MHz)    50.0 ns (20 MHz)    register ring
``out_clk``   out         16.0 ns             17.39 ns            output bus (``core_clk`` / 2)
============  ==========  ==================  ==================  ==================================

The core clock's delay from its pad to the registers and its skew are
figures of the closing run.

===========================================  ===================================
Figure                                       Value
===========================================  ===================================
Core clock insertion from the pad, slow      2.413 to 2.740 ns (run R06)
Core clock insertion from the pad, fast      1.034 to 1.205 ns (run R06)
Core clock skew, slow and fast               0.327 and 0.171 ns (run R06)
``core_clk`` pin to ``out_clk`` pin, slow    6.477 ns (run R06)             
``core_clk`` pin to ``out_clk`` pin, fast    2.724 ns (run R06)             
===========================================  ===================================

Release 1.2 (run R11) reads 2.526 to 2.864 ns and 1.113 to 1.262 ns of
insertion, 0.337 and 0.149 ns of skew, and 7.177 and 3.021 ns from the
``core_clk`` pin to the ``out_clk`` pin at the slow and fast corners. A delay
cell between the ``out_clk`` divider and its buffer takes part of that
(specification 20.7); run R10, without it, read 6.656 and 2.794 ns.
Release 1.3 (run R13) reads 2.369 to 2.740 ns and 0.968 to 1.230 ns of
insertion, 0.372 and 0.262 ns of skew, and 7.083 and 2.942 ns from the
``core_clk`` pin to the ``out_clk`` pin, at both grades.

5.2 Resets
----------

Each domain has its own active-low reset pin, which is asserted and
released through a two-flop synchronizer on its own clock. Each reset must
stay asserted for the length below (Durgan-BDP Bottom-Detection Processor,
section 11.3).

==============  ======================  =========================================
Reset           Minimum length          Clears
==============  ======================  =========================================
``rst_core_n``  16 ``core_clk`` cycles  core, framer, BIST, shadow registers
``rst_rx_n``    16 ``rx_clk`` cycles    FIFO write side
``rst_ring_n``  8 ``ring_clk`` cycles   register ring
==============  ======================  =========================================

The specification sets no order between the three resets. At power-up each
clock must run before its reset is released, and each reset must be held
for its minimum length with its clock running. After ``rst_rx_n`` the FIFO
flush ends at most 12 ``core_clk`` cycles plus 12 ``rx_clk`` cycles after
the later of the receive reset's end and the core clock's start, and no beat
is taken before that. After ``rst_core_n`` alone the flush takes up to 80
``rx_clk`` cycles (800 ns). When both resets are asserted, the bound of the
one released last applies. A ring reset alone clears
the ring's copies of the registers while the core keeps its own, so the
host writes the configuration again after it.

In release 1.1 the ``out_clk`` divider and the frame outputs clear at the
first ``core_clk`` edge at which the synchronized core reset is low. At that
edge ``out_clk`` falls, or stays low if it was low, and it stays low for the
whole reset. It rises at the first core edge after the synchronized reset is
released. Every phase at the pin therefore lasts a core period, less the
difference between the rise and fall delays of the output path, and the
frame outputs never change as ``out_clk`` rises. A frame that the reset cuts
short ends without ``out_last`` and must be dropped. In release 1.0 the
divider and the outputs cleared between core edges, so a reset just after
the edge at which ``out_clk`` rose cut its high phase short.

6 Board timing
==============

All figures are at the pins, against the rising edge of the named clock at
its own pin. Outputs drive 5 pF, and ``ring_sdo`` 10 pF. The input
transition that the board must give every input, clocks included, is
stated in section 1.4 (Board) of Durgan-BDP Ports and Ring Registers.

6.1 Receive bus
---------------

``rx_valid`` and ``rx_data[31:0]`` are taken at the rising edge of
``rx_clk``. They may change from 1.0 ns after that edge and must be stable
4.5 ns after it, which leaves 5.5 ns of setup before the next edge.

6.2 Output bus
--------------

``out_data[15:0]``, ``out_valid`` and ``out_last`` are taken by the
receiver at the rising edge of ``out_clk``. The data change at the core
clock edge at which ``out_clk`` falls, so each word is nominally stable for
one core period on each side of the rising edge at which it is taken, less
the skew between the data and clock pads. At both grades the chip is timed
to present each word at its pins 7.0 ns before that rising edge of
``out_clk`` at its pin. The core period less 7.0 ns and the setup
uncertainty of 0.25 ns is left to the pads' skew, as the table below gives
(Durgan-BDP Bottom-Detection Processor, section 21.2).

==========================================  ==========  ==========
Figure                                      125 MHz     115 MHz
==========================================  ==========  ==========
Core period                                 8.0 ns      8.695 ns
Output delay to the rising edge of          7.0 ns      7.0 ns
``out_clk``
Skew left to the data and clock pads        0.75 ns     1.445 ns
==========================================  ==========  ==========

The windows at the pins below, at 115 MHz, are read by
``make report-windows`` on the sign-off's SPEF files of run R06, and its
slacks equal the sign-off's.

=====================================  ===================================
Window at the pins                     Value
=====================================  ===================================
Setup to ``out_clk`` rise, slow        7.908 ns (7.0 asked; run R06)      
Hold after ``out_clk`` rise, fast      8.034 ns (0 asked; run R06)       
=====================================  ===================================

In release 1.2 (run R11) the windows are 8.443 ns before and 7.776 ns after
the rising edge, against release 1.1's 8.259 and 7.833 ns (run R08), so a
receiver built for release 1.1 keeps its setup and has 57 ps less hold.
Release 1.3 (run R13) gives 7.469 ns before and 7.039 ns after the rising
edge at 125 MHz, and 8.164 and 7.734 ns at 115 MHz. At 115 MHz a receiver
built for release 1.2 has 0.279 ns less setup and 42 ps less hold.

6.3 Register ring
-----------------

``ring_cs_n`` and ``ring_sdi`` are taken at the rising edge of
``ring_clk``. They may change from the edge on and must be stable 20 ns
after it. ``ring_sdo`` changes at the rising edge and is valid 12 ns after
it, into 10 pF. Frames and registers are given in Durgan-BDP Ports and
Ring Registers, section 2.

6.4 Status pins
---------------

``status[4:0]``, ``obs[4:0]``, ``bist_done`` and ``bist_fail`` are levels
for the host's own synchronizers. Each changes at a rising edge of
``core_clk``. The table below gives by grade the time after that edge at the
``core_clk`` pin within which it settles and the time for which it keeps its
old value (Durgan-BDP Bottom-Detection Processor, section 21.2).

=========================================  ========  ========
Figure                                     125 MHz   115 MHz
=========================================  ========  ========
Settled after the edge, maximum            11.3 ns   12 ns
Old value kept after the edge, minimum     3.3 ns    3.3 ns
=========================================  ========  ========

6.5 Asynchronous and static pins
--------------------------------

The reset pins and ``bist_en`` enter synchronizers and need no timing to a
clock. ``test_mode`` and ``scan_en`` are held for the whole of a mode, and
are tied low on a functional board.

7 Test
======

7.1 Modes
---------

The mode pins set the four modes below (Durgan-BDP Bottom-Detection
Processor, section 12).

========  =============  ===========  ===========  ========================================
Mode      ``test_mode``  ``scan_en``  ``bist_en``  Clocks
========  =============  ===========  ===========  ========================================
func      0              0            0            all four at their periods
bist      0              0            1            as func
shift     1              1            0            ``core_clk`` at 25 MHz clocks every domain
capture   1              0            0            as shift
========  =============  ===========  ===========  ========================================

7.2 Scan
--------

Full scan uses eight chains with scan in on ``rx_data[7:0]`` and scan out
on ``out_data[7:0]``. In the layout of commit 03c57da the chains hold 965
or 966 flops each, with lock-up latches where a chain passes between the
receive, ring and core clock trees. In both test modes the test clock
muxes take the receive and ring domains from the ``core_clk`` pad, and the
reset synchronizers are bypassed.

A pattern is applied as follows:

1. Hold ``test_mode`` high and ``bist_en`` low for the whole test.
2. Shift: hold ``scan_en`` and the three reset pins high, and apply as many
   ``core_clk`` cycles at 40 ns as the longest chain has flops.
3. Capture: drive ``scan_en`` low, and apply the capture cycles. The reset
   pins are driven as data of the pattern.
4. Shift again to unload, with the next pattern loaded at the same time.

The tester changes its inputs 5 to 10 ns after the rising edge of
``core_clk`` at the pins and strobes the outputs 10 ns before the next
rising edge.

7.3 Memory BIST
---------------

The memory BIST tests all 14 SRAM macros at speed on ``core_clk``. It is
run as follows:

1. Keep ``test_mode`` and ``scan_en`` low, all clocks running and all
   resets released.
2. Raise ``bist_en``. The core stops any ping in progress and hands the
   macros to the BIST.
3. Wait for ``bist_done``, then read ``bist_fail`` one ``core_clk`` period
   later. It is high if any macro failed. Both hold until ``bist_en`` falls,
   and the pass bit of each macro can be read in the ring's ``BIST``
   register (Durgan-BDP Ports and Ring Registers, section 2.2). The two
   pins change on the same clock edge, but in the slow corner's routed
   delays ``bist_fail`` reaches its pin about 0.2 ns after ``bist_done``, so
   a receiver that samples it as ``bist_done`` rises can read the old
   value.
4. Drop ``bist_en``. The core returns to idle, and a ping may start 5
   ``core_clk`` cycles later. A run stopped before ``bist_done`` has longer
   limits (Durgan-BDP Bottom-Detection Processor, section 12).
5. Load the windows again, since BIST overwrites both tables.

In release 1.1 a run is 18,432 operation cycles, three passes of March C-
and two elements of half-masked writes on the history banks, and
``bist_done`` rises 18,444 core cycles (160.4 us at 115 MHz) after
``bist_en``, give or take one cycle. Release 1.0 ran 10,240 operation
cycles and raised ``bist_done`` after 10,252. Both leave the macros at the
checkerboard background.

8 Power and IR drop
===================

The power virus is the detection phase of a ping with every window at
width 48, in which every history macro is clocked, enabled and read in
every cycle (Durgan-BDP Bottom-Detection Processor, section 17). Power and
drop are taken at the slow corner (1.08 V, 125 C) over that phase, and the
static drop at the virus power is held to 1.6% of the 1.08 V core supply on
each rail (17.3 mV), which is 2% (21.6 mV) at 1.25 times the virus power.
The core ring is TopMetal2 on all four sides from release 1.4.2 on; in
earlier releases its east and west sides are TopMetal1. The figures of
release 1.4.2 are listed below (run R15).

===========================================  ===================================
Figure                                       Value, 125 MHz and 115 MHz
===========================================  ===================================
Power over the virus, slow corner            130.18 and 120.08 mW
Share of the macros                          83.79 and 77.11 mW
Static drop on ``VDD`` at the virus power    0.863% (9.32 mV) and 0.796% (8.59 mV)
Static drop on ``VSS`` at the virus power    0.665% (7.18 mV) and 0.613% (6.62 mV)
===========================================  ===================================

The following were not checked:

- Dynamic drop and the decoupling it would need. Only static drop is
  computed.
- Power at the typical and fast corners.
- Simultaneous switching of the output pads, with the inductance of package
  and bond wires.
- ESD and latch-up beyond what the PDK's pad cells provide.

9 Spare cells and metal-only changes
====================================

From release 1.4 on, the base layers hold 109 groups of spare cells, one in
each square of about 206 um over the core that holds rows (Durgan-BDP
Bottom-Detection Processor, section 22.1). Each group has the cells listed
below, every input tied through its own tie cells and every output open. The cells carry dont_touch, stay out of the scan chains, and hold
their flop in reset with its clock tied low.

==========================  =====  ===================================
Cell                        Count  Use in an ECO
==========================  =====  ===================================
``sg13g2_sdfrbpq_1``        1      register, with reset and scan
``sg13g2_mux2_1``           1      multiplexer, AND-OR functions
``sg13g2_xor2_1``           1      parity, comparison
``sg13g2_and2_1``           1      gating, synchronous clear
``sg13g2_or2_1``            1      gating
``sg13g2_nand2_1``          2      logic, with the inverters
``sg13g2_nor2_1``           2      logic, with the inverters
``sg13g2_buf_1``            1      delay, repeater (input tied high)
``sg13g2_inv_1``            2      polarity
``sg13g2_tielo``            4      tie the other inputs, 6 loads each
``sg13g2_tiehi``            1      ties the buffer, 7 loads free
==========================  =====  ===================================

A group is named after its square, column and row from the south-west
corner: ``spare_CC_RR``, with cells ``spare_CC_RR_KIND_N`` (for example
``spare_05_06_and2_0``) and tie-low nets ``spare_CC_RR_low_K``. The spare
stage writes a table of the groups with each square's centre and the
group's centre (``build/r14/flow/spares/spares.rpt``), and the DEF places
every cell. The 12 squares over the turned history banks of the west and
east pods hold no group. Ten registers, in lane 1's divider at the gap
between the east pods, lie 150 to 185 um from a group.

A metal-only change on release 1.4 may use any spare cell. Its inputs are
taken off their tie-low net, its output is wired in, and nothing but
Metal1 to Metal4 and Via1 to Via3 changes. Release 1.4.1 is such a change.
Of the masks, it changes the seven below and no other, which the
comparison of its GDS with release 1.4's shows layer by layer, fill
included.

=================  ==============  ====================================
Mask               GDS layer       Change from release 1.4
=================  ==============  ====================================
Metal1             8/0             wiring
Via1               19/0            cuts
Metal2             10/0, 10/22     wiring and fill
Via2               29/0            cuts
Metal3             30/0, 30/22     wiring and fill
Via3               49/0            cuts
Metal4             50/0, 50/22     wiring and fill
=================  ==============  ====================================

Release 1.4.1 uses 11 of the tie-high cells and 4 of the AND gates, listed
in its move table (``build/r141/flow/moves.txt``).
