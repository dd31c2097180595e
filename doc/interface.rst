.. ============================================================================
.. interface.rst : Durgan-BDP ports and ring registers
.. ============================================================================

=====================================
Durgan-BDP Ports and Ring Registers
=====================================

1 Ports
=======

The chip ``bdp_chip`` has the 76 signal ports below, each behind a pad of
the PDK's I/O library, and 20 supply pads. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``, except ``ring_sdo``, which drives 10 pF
through ``sg13g2_IOPadOut30mA``. Release 1.3 has two grades, 125 MHz and
115 MHz, on one layout. They differ in the core clock, the forwarded clock
and the timing of the status pins (Durgan-BDP Bottom-Detection Processor,
section 21.1). Earlier releases run at 115 MHz.

==================  =====  ======  ==============================================================
Port                Dir    Clock   Function
==================  =====  ======  ==============================================================
``core_clk``        in     --      core clock, 125 or 115 MHz by grade; 25 MHz test clock in
                                   shift and capture
``rx_clk``          in     --      receive clock, 100 MHz
``rx_valid``        in     rx      beat valid
``rx_data[31:0]``   in     rx      beat (doc/spec section 5); [7:0] are scan_in[7:0] in shift
``out_clk``         out    --      forwarded clock, core_clk / 2
``out_valid``       out    out     frame word valid
``out_last``        out    out     last word of a frame
``out_data[15:0]``  out    out     frame word; [7:0] are scan_out[7:0] in shift mode
``ring_clk``        in     --      ring clock, 20 MHz
``ring_cs_n``       in     ring    frame select, active low
``ring_sdi``        in     ring    serial data in, most significant bit first
``ring_sdo``        out    ring    serial data out
``rst_core_n``      in     async   core reset, active low
``rst_rx_n``        in     async   receive reset, active low
``rst_ring_n``      in     async   ring reset, active low
``test_mode``       in     static  test mode (shift and capture)
``scan_en``         in     static  scan enable
``bist_en``         in     async   memory BIST enable
``bist_done``       out    core    BIST finished
``bist_fail``       out    core    BIST found a fault
``status[4:0]``     out    core    ping busy, detections ready, overrun, framing error, FIFO overflow
``obs[4:0]``        out    core    observation group selected by ``CONTROL``
==================  =====  ======  ==============================================================

1.1 Receive bus
---------------

A beat is taken at the rising edge of ``rx_clk`` while ``rx_valid`` is
high. The bus has no flow control. The core reads one beat per core cycle,
faster than the bus can deliver, so the FIFO fills only while the core
stops reading, which it does only during a flush. A beat that arrives while
the FIFO is full is dropped and sets FIFO overflow. Beats are ignored while
the receive or the core domain is in reset and until the flush has finished
(spec section 11).

1.2 Output bus
--------------

The receiver takes ``out_data``, ``out_valid`` and ``out_last`` at the
rising edge of ``out_clk``. The chip has no flow control on the output.

``out_clk`` is the core clock divided by 2. The framer loads its output
registers only at core clock edges at which ``out_clk`` falls, so a word
leaves one core period (8.0 ns at 125 MHz, 8.695 ns at 115 MHz) ahead of
the rising edge at which it is taken and stays on the pins for one core
period after that edge. Outside a core reset the outputs never change at a
rising edge of ``out_clk``. A core reset clears them at the core edge at
which it reaches the framer, whatever the phase of ``out_clk``.

The outputs are timed at every corner and at both grades to the figures
below, against the rising edge of ``out_clk`` at its pin. The core period
less the setup time and the setup uncertainty of 0.25 ns is left for the
skew between the clock and data pads (Durgan-BDP Bottom-Detection
Processor, section 21.2).

=====================================  ========  ========  ==========================================
Parameter                              125 MHz   115 MHz   Timed against
=====================================  ========  ========  ==========================================
Setup before the rising edge, minimum  7.0 ns    7.0 ns    the next rising edge after the launch
Hold after the rising edge, minimum    0 ns      0 ns      the rising edge one core period before
                                                           the launch
Skew left between data and clock       0.75 ns   1.445 ns  the core period less 7.0 ns and 0.25 ns
pads, maximum
=====================================  ========  ========  ==========================================

1.3 Status pins
---------------

``status``, ``obs``, ``bist_done`` and ``bist_fail`` are levels that the
host reads through synchronizers of its own. Each changes at a rising edge
of ``core_clk`` and drives 5 pF. The table below gives by grade the time
after that edge at the ``core_clk`` pin within which it settles and the time
for which it keeps its old value. The constraints time both with one output
delay, applied as maximum and minimum.

=========================================  ========  =========
Parameter                                  125 MHz   115 MHz
=========================================  ========  =========
Settled after the edge, maximum            11.3 ns   12 ns
Old value kept after the edge, minimum     3.3 ns    3.3 ns
Output delay, maximum and minimum          -3.3 ns   -3.305 ns
=========================================  ========  =========

Bits that change at one edge may settle in different core cycles, so the
host must read a group of bits twice or take each bit alone.

A core reset clears the pins at a core edge as well. The synchronized reset
falls at the second rising edge of ``core_clk`` after ``rst_core_n`` falls
(E0), and the pins clear at the edge after it (E1), the edge at which the
frame outputs clear, within the settle and hold times of the table. This
holds from release 1.4.1 on. In releases 1.0 to 1.4 the registers clear
through their asynchronous reset, and the pins fall on an untimed path
13.6 to 16.8 ns after E0 at the slow corner and 4.8 to 5.9 ns after it at
the fast corner (release 1.4, 125 MHz, sign-off's parasitics), so a host
must ignore the pins for 17 ns after E0 there.

1.4 Board
---------

The chip is timed with the board's inputs driven as in the table below, at
the bond pads, with the edge measured from 10% to 90% of the swing as the
pad library measures it. The figure is taken for the 3.3 V CMOS drivers of
the board, which stays from the previous generation, and lies well inside
the input pad's tables (0.12 to 3.5 ns). The clock pins take the same edge
as the data, so that a clock and its data see the same pad delay and the
clock insertion from the pad is not understated.

=======================================  ============================
Inputs                                   Edge, 10% to 90%
=======================================  ============================
``core_clk``, ``rx_clk``, ``ring_clk``   1.0 ns
every other input                        1.0 ns
=======================================  ============================

2 Register ring
===============

2.1 Frames
----------

The host shifts frames of exactly 40 bits on ``ring_sdi`` while
``ring_cs_n`` is low, most significant bit first. The ring samples
``ring_sdi`` and ``ring_cs_n`` at each rising edge of ``ring_clk`` and
updates ``ring_sdo`` at the same edge, and ``ring_clk`` runs freely.

==========  ===========================================================
Bits        Field
==========  ===========================================================
[39]        1 for a write, 0 for a read
[38:32]     register address
[31:0]      write data (ignored in a read)
==========  ===========================================================

A frame is executed at the first rising edge at which ``ring_cs_n`` is high
after exactly 40 bits. A frame of any other length is ignored. While
``ring_cs_n`` is high the ring loads its 40-bit reply into the shift
register at every edge. During the next frame ``ring_sdo`` shifts the reply
out, most significant bit first, so the host's bit 39 is valid after the
last edge with ``ring_cs_n`` high. The reply loaded at the edge at which a
frame executes holds the register that the frame reads and ``STATUS`` from
before the frame.

==========  ===========================================================
Bits        Reply
==========  ===========================================================
[39:32]     the ``STATUS`` register's bits [7:0]
[31:0]      the register addressed by the last read frame (0 at reset)
==========  ===========================================================

2.2 Registers
-------------

The registers are listed below. Reset values apply to the ring's copies at
``rst_ring_n`` and to the core's shadow registers at ``rst_core_n``.
Unlisted addresses and bits read 0 and ignore writes.

=======  ===========  ======  ===========  ====================================================================
Address  Name         Access  Reset        Fields
=======  ===========  ======  ===========  ====================================================================
0x00     ``ID``       R       0xBD90_00L0  [31:8] 0xBD9000, [7:4] NUM_LANES, [3:0] 0
0x01     ``CONTROL``  R/W*    0x0000_0001  [0] tracker enable, [2:1] observation group, [8] clear overrun and
                                           FIFO overflow (acts once when applied, reads 0)
0x02     ``TRACK``    R/W*    0x0001_0220  [5:0] reference width Wref, [11:6] minimum width Wmin, [18:12] nadir
                                           half-width
0x03     ``WINDOW``   W*      --           [27:20] beam, [19:0] window entry; writes the window table; reads 0
0x04     ``WINREAD``  R/W*    0x0000_0000  write: [7:0] beam whose window is read; read: [31] done,
                                           [27:20] beam, [19:0] window entry; while the request is
                                           pending, [31] and [19:0] read 0 and [27:20] the beam
0x05     ``STATUS``   R       0x0000_0000  [0] ping busy, [1] detections ready, [2] overrun, [3] framing error,
                                           [4] FIFO overflow, [5] request pending, [6] request refused (sticky),
                                           [7] BIST done, [8] BIST fail; a write with [6] set clears [6]
0x06     ``BIST``     R       0x0000_0000  [11:0] pass of u_hist_0 to u_hist_11, [12] u_win_tbl, [13] u_det_buf;
                                           loaded as ``bist_done`` rises, cleared when a run starts and at a
                                           core reset, kept after ``bist_en`` falls and through a ring reset
0x10+k   ``ANGLE``    R/W*    64 + 4k      [7:0] angle factor of distance group k (0 to 15), in 1/64
=======  ===========  ======  ===========  ====================================================================

2.3 Requests to the core
------------------------

Writes marked * are requests to the core. The ring keeps a copy of each
written value except that of ``WINDOW``, which it returns on a read, and
sends the request through a request and acknowledge handshake into the
core's shadow registers. The core
applies a request only while it is idle, between the end of report and the
next ping start, so a ring write never changes a ping in flight, and a ring
write to a beam's window wins over the tracker's write of the same ping.

``STATUS[5]`` (request pending) is set from the write until the core has
applied it and the handshake has completed. While it is set, a further
request write is refused: the ring keeps neither the value nor the copy, and
sets ``STATUS[6]`` (request refused), which stays set until a write to
``STATUS`` clears it. The host therefore polls ``STATUS[5]`` between request
writes, for example through the reply's bits [39:32]. Poll ``STATUS[5]`` in
a reply loaded at least one edge after the request write executed. Once the
core is idle, a request completes within 10 ring_clk cycles (500 ns) of its
frame. A request written while the core is busy completes within 7 ring_clk
cycles of the end of report.

A ``WINREAD`` write is a request as well. The core reads the beam's window
when idle and returns it with the acknowledge. ``WINREAD`` then reads with
bit 31 set until the next ``WINREAD`` write. After a memory BIST run the
window entry of beam b reads 0x55555 where bits 0 and 2 of b differ and
0xAAAAA elsewhere, the checkerboard that BIST leaves, until the beam's window
is written.

A ring reset alone clears the ring's copies, so they read their reset values
while the core keeps its shadow registers. After a ring reset the host
writes the configuration again.

2.4 Requests that meet
----------------------

Where requests meet on one address or resource, the outcome is fixed as
follows.

=====================================================  ===================================================================
Case                                                   Outcome
=====================================================  ===================================================================
Ring and tracker write one beam's window in one ping   The ring's value stands: it is applied after report
Ring write during collection, detection or report      Pending until idle, then applied; never changes the ping in flight
Two ring requests while the first is pending           The second is refused and ``STATUS[6]`` is set
Ping start during collection                           The ping ends with framing error; the new ping is an overrun
Ping start during detection or report                  Overrun; beats dropped to the next ping start while idle
Ping start while a request is being applied            Applied first, in a cycle with no beat read; the ping sees it
BIST entry in mid-ping                                 The ping is stopped with no further writes or frame words
FIFO full                                              The arriving beat is dropped and FIFO overflow is set
Lanes finishing in the same cycle                      The lowest lane writes first; the others hold their results
``CONTROL`` clear and a new overrun in one cycle       The flag is set: the new event wins
=====================================================  ===================================================================
