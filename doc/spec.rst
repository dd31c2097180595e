.. ============================================================================
.. spec.rst : Durgan-BDP bottom-detection processor specification
.. ============================================================================

=========================================
Durgan-BDP Bottom-Detection Processor
=========================================

1 Design
========

Durgan-BDP is a full chip in IHP SG13G2 that takes the beamformed samples of
a multibeam echosounder and returns one bottom detection for each of 256
beams per ping. The chip is one flat level, ``bdp_chip``, which holds the
96-pad ring and the core ``bdp_core``. The core runs at 115 MHz (period
8.695 ns).

A ping passes through three phases:

1. Collection. The receive FIFO delivers one beam-sample per core cycle to
   the beam gate, which writes each sample that falls inside its beam's
   window into the history banks.
2. Detection. It starts 6 core cycles after the end beat has left the FIFO.
   The detector lanes read each beam's window back and compute its range and
   quality.
3. Report. One pass over the detection buffer feeds the output framer and the
   window tracker. The tracker writes the next ping's windows.

The core accepts the next ping start only when report has finished. Between
pings the core is idle, and only then does it apply the configuration and
window writes that arrived through the register ring.

2 Sizing and throughput
=======================

The number of detector lanes is the parameter ``NUM_LANES``, which is 2.
The first synthesis gave about 52,000 placed cells at 4 lanes and 35,000 at
2, so 2 comes nearest the planned 32,000. The legal values are 2 and 4, because each lane owns ``B = 12 / NUM_LANES`` history banks and
must hold ``256 / NUM_LANES`` beams of 24 words in ``512 * B`` words. At 3
lanes a lane would need 86 x 24 = 2,064 words in 1,536, so 3 is excluded.

A lane consumes one sample per core cycle and always runs all 48 offsets of a
window, so every beam takes exactly 48 accumulate cycles whatever its width.
The solve of a beam runs while the next beam accumulates and finishes within
48 cycles. Detection of a ping therefore takes about
``256 / NUM_LANES * 48 + 100`` core cycles: 3,172 at 4 lanes and 6,244 at 2
lanes. The specification's throughput goal is ``detect_cycles * NUM_LANES / 4``
of at most 4,100, which both values meet (3,172 and 3,122).

The figure ``detect_cycles`` counts core cycles from the edge at which the end
beat leaves the FIFO to the edge at which the 256th detection is written into
the detection buffer. The chip shows this interval on ``obs[4]`` with
observation group 0 selected (section 13).

3 Units
=======

The core is divided into the units below. Each is one or more modules, one
module per file.

=================  ========================  ===================  ==========================================================
Unit               Module                    Clock                Function
=================  ========================  ===================  ==========================================================
Receive FIFO       ``bdp_rx_fifo``           rx_clk / core_clk    16 x 32 asynchronous FIFO, Gray pointers, flush handshake
Beam gate          ``bdp_beam_gate``         core_clk             beam and fan counters, framing, window prefetch, write
Ping sequencer     ``bdp_ping_seq``          core_clk             phases, drain, beam dispatch, detection arbiter
History pod        ``bdp_hist_pod``          core_clk             three history banks, write register at the pod mouth
Detector lane      ``bdp_lane``              core_clk             history fetch, products, sums, segment search, solve
Window tracker     ``bdp_tracker``           core_clk             median of three, angle scaling, clamping, table writes
Output framer      ``bdp_framer``            core_clk             report pass, frame assembly, divide-by-2 output clock
Register ring      ``bdp_ring``              ring_clk             serial ring, ring registers, request to the core
Core registers     ``bdp_core_regs``         core_clk             shadow registers, request service, status flags
Memory BIST        ``bdp_mbist``             core_clk             March C- sequencer and one compare collar per macro
Wrappers           ``bdp_sram_sp``,          as used              SRAM macros, synchronizers, clock gates, test clock muxes
                   ``bdp_sram_tp``,
                   ``bdp_sync``,
                   ``bdp_reset_sync``,
                   ``bdp_clock_gate``,
                   ``bdp_clock_mux``
=================  ========================  ===================  ==========================================================

4 Memories
==========

The chip contains 14 macros of the PDK, each behind a wrapper that ties
``A_DLY`` and ``B_DLY`` to 1 and drives every clock pin of the macro from one
gated clock net.

================================  ===================================  ================================================
Instance                          Macro                                Use
================================  ===================================  ================================================
``u_hist_0`` .. ``u_hist_11``     RM_IHPSG13_1P_512x64_c2_bm_bist      history, two samples per word
``u_win_tbl``                     RM_IHPSG13_2P_256x32_c2_bm_bist      windows, port A writes, port B reads
``u_det_buf``                     RM_IHPSG13_2P_256x32_c2_bm_bist      detections, port A writes, port B reads
================================  ===================================  ================================================

4.1 History bank map
--------------------

Beam b belongs to lane ``l = b mod NUM_LANES`` as beam-in-lane
``j = b div NUM_LANES``. Lane l owns banks ``l*B`` to ``l*B + B - 1``. The
sample at offset ``o`` (0 to 47) of beam b is held in word ``w = o div 2``,
half ``o mod 2``, and word w lies in bank ``l*B + (w mod B)`` at address
``j * (24 / B) + (w div B)``. Half 0 is bits [31:0] of the word and half 1 is
bits [63:32]. A write sets the bit mask of its half only.

Banks ``3p`` to ``3p + 2`` form pod p. Pods 0 and 1 are the west column and
pods 2 and 3 the east column, so at 2 lanes each lane owns the two pods of one
column.

4.2 Table use by phase
----------------------

The table ports are shared by phase as listed below.

=========  ==================================  =====================================
Phase      ``u_win_tbl``                       ``u_det_buf``
=========  ==================================  =====================================
Idle       A: ring window writes; B: ring      idle
           window reads
Collect    B: gate prefetch                    idle
Detect     B: sequencer dispatch               A: lane results through the arbiter
Report     A: tracker writes; B: tracker       B: report pass
           reads the old window
BIST       both ports: BIST                    both ports: BIST
=========  ==================================  =====================================

5 Data formats
==============

The bit fields below are fixed at the receive pins and in the two tables.

====================================  =====================================================================
Item                                  Fields
====================================  =====================================================================
Receive beat ``rx_data[31:0]``        [31:16] magnitude (unsigned), [15:4] phase difference (signed, full
                                      scale +/- pi), [3] mute, [2] fan start, [1] ping end, [0] ping start
Window entry                          [19] method (0 amplitude centroid, 1 phase zero crossing),
                                      [18:13] width 0 to 63, [12:0] start sample
History half-word                     [27:16] phase, [15:0] magnitude (0 when muted), [31:28] zero
Detection entry                       [31:30] zero, [29] valid, [28] method, [27:20] quality,
                                      [19:0] range in 1/64 sample
====================================  =====================================================================

A width of 0 disables the beam. Every consumer of a window (gate, sequencer,
tracker) takes a width of 49 to 63 as 48.

5.1 Pings and fans
------------------

A ping is a sequence of fans. A fan is 256 beats, one for each beam in order
0 to 255, and fan f holds sample f of every beam. A ping holds at most 8,192
fans (samples 0 to 8,191).

* The first beat of a ping carries ping start. It is beam 0 of fan 0, and
  ping start implies fan start.
* The first beat of every fan carries fan start.
* The last beat of a ping carries ping end. In a well-formed ping it is beam
  255 of the last fan.
* A muted beat carries mute. Its sample is stored with magnitude 0, so it
  has weight 0.

A fan is complete once its beat for beam 255 has been accepted with no
framing error before it.

5.2 Framing errors
------------------

Any of the events below sets the framing error of the ping. From the first
framing error on, the gate writes nothing more for that ping.

* A fan start when the beam count is not 0 (a short fan), including a ping
  end that arrives before beam 255.
* A beat without fan start after beam 255 of a fan (a long fan).
* A fan start after fan 8,191 has completed (a fan past 8,192).
* A ping start during collection (section 6.3).
* The receive reset reaching the core during collection (section 11).

A beat that arrives while the core is idle and that carries no ping start is
dropped and sets the framing error flag of the last ping (status only). A
beat without ping start that leaves the FIFO in detection or report, or while
a dropped ping is discarded (section 6.3), is dropped and sets no flag.

6 Ping sequence
===============

6.1 Collection and fixed latency
--------------------------------

A ping start that leaves the FIFO while the core is idle starts collection.
For every beat of the ping the gate reads the window of the beat's beam and
tests whether the fan number f lies in ``[start, start + width)``, with width
taken at most 48. An in-window sample at offset ``o = f - start`` is written
to the history bank of section 4.1.

A sample is written within 6 core cycles of leaving the FIFO. Counting the
core clock edge at which a beat leaves the FIFO as edge 0, the history macro
captures the write at edge 5 at the latest. The gate prefetches the window of
beam ``(b + 1) mod 256``, registers the table output next to ``u_win_tbl``,
computes offset, bank and address in the next stage, and the write is
registered twice more, at the pod mouth and at the bank.

6.2 End of collection
---------------------

Collection ends in one of three ways:

1. The end beat leaves the FIFO.
2. A ping start leaves the FIFO during collection.
3. The receive reset reaches the core (section 11).

The last sample of the ping, ``last_sample``, is the fan number of the last
complete fan before the first framing error of the ping, however the ping
ends. If no fan completed before the first framing error, the ping has no
samples and every beam gets ``n = 0``.

Detection starts at edge 6 after the edge at which collection ended. The
sequencer gives each beam

``n = max(0, min(width, last_sample + 1 - start))``

with width taken at most 48, or 0 when the ping has no samples. The lane
gives weight 0 to offsets at or past n, since those words still hold an
earlier ping.

6.3 Overrun
-----------

A ping start that leaves the FIFO during collection, detection or report sets
the overrun flag. That ping is dropped: its beats and all following ones are
discarded up to the next ping start that leaves the FIFO while the core is
idle. A ping start during collection also ends the current ping with the
framing error set, and the current ping then runs detection and report as
usual.

The next ping start at the receive pins must come at least 5,000 rx_clk
cycles after the end beat of the previous ping at 4 lanes, and 9,000 at 2
lanes. This covers detection (section 2), report (section 9) and the
application of a pending ring request.

6.4 Beam dispatch
-----------------

Lane l processes the beams ``b = l + NUM_LANES * j`` for j from 0 upward, in
order. The sequencer reads each beam's window through port B of
``u_win_tbl``, computes n, and hands the lane a descriptor of start, n and
method. The lanes start together and then run back to back, so every lane is
busy in every cycle from its first history read to its last.

The lanes' results meet at port A of ``u_det_buf`` through a fixed-priority
arbiter: when several lanes finish in the same cycle, the lowest lane number
writes first and the others hold their results. A lane holds one result and
has 48 cycles to pass it on, so no result is lost. The order of writes is
not visible outside the chip, because report starts only after all 256
entries are written.

7 Detection arithmetic
======================

7.1 Sums
--------

For each beam the lane runs offsets ``t = 0`` to 47. Offset t is active when
``t < n`` and its magnitude ``w`` is not 0. Inactive offsets add nothing.
With p the signed phase, the lane forms the sums below over a set of active
offsets.

==========  ==============================  ========================
Sum         Definition                      Width (bits)
==========  ==============================  ========================
S           sum of w                        22, unsigned
St          sum of w*t                      28, unsigned
Stt         sum of w*t*t                    32, unsigned
Sp          sum of w*p                      34, signed
Stp         sum of w*t*p                    40, signed
==========  ==============================  ========================

The 40-bit accumulate is a one-cycle loop. The products are formed in
pipeline stages ahead of it and never inside it.

7.2 Method 0, amplitude centroid
--------------------------------

The set is every active offset of the window. The detection is invalid when
S is 0. Otherwise ``t0 = St / S``.

7.3 Method 1, phase zero crossing
---------------------------------

The active offsets are taken in order and split into segments. The first
active offset opens a segment. Each later active offset is compared with the
previous active offset, skipping every inactive one:

* If the phases differ by more than 2,048 counts, ``|p - p_prev| > 2048``,
  the current segment is closed and the offset opens a new one.
* Otherwise the offset joins the current segment, and if its sign differs
  from that of the previous active offset, the segment holds a sign change.
  The sign of p is its bit 11 (negative or not), so 0 counts as positive.

A closed segment replaces the best segment so far when it holds a sign
change and its S is strictly larger than the best one's. The last segment is
closed after offset 47. The lane keeps the five sums of the current segment
and of the best one. The detection is invalid when no segment holds a sign
change. Otherwise the weighted least-squares line through the best segment
crosses zero at

``t0 = (St*Stp - Stt*Sp) / (S*Stp - St*Sp)``

and the detection is invalid when the denominator is 0.

7.4 Divide, range and quality
-----------------------------

The divide is sequential, one quotient bit per cycle, and gives t0 in 1/64
sample. With numerator N and denominator D from 7.2 or 7.3:

* t0 is negative when N and D have opposite signs and N is not 0. The
  detection is then invalid.
* Otherwise ``t0q = floor(64 * |N| / |D|)``.
* The detection is invalid when ``t0q > 64 * (n - 1)``.

A valid detection has ``range = 64 * start + t0q`` (at most 524,287, so 20
bits hold it) and quality ``min(255, floor(S / 4096))``, with S the sum of
the set that was fitted (the window for method 0, the best segment for method
1). An invalid detection has range 0 and quality 0. Method is the window's
method bit in both cases.

8 Window tracker
================

The tracker runs during report, once for every ping that reached detection,
when the tracker enable bit of ``CONTROL`` is set. For beam b it takes the
detections of beams ``b - 1``, ``b`` and ``b + 1``, where beam 0 takes
itself in place of beam -1 and beam 255 takes itself in place of beam 256.

* A beam whose current window has width 0 is never rewritten.
* With none of the three detections valid, the window is kept.
* The centre c is the median of the valid ranges: the middle one of three,
  ``floor((r1 + r2) / 2)`` of two, or the one valid range.
* The distance from nadir is ``d = 127 - b`` for b below 128 and
  ``d = b - 128`` otherwise. The angle factor is ``A[d div 8]`` of the
  ``ANGLE`` registers, in 1/64.
* The width is ``min(48, max(Wmin, floor(Wref * A / 64)))``, with Wref and
  Wmin from ``TRACK`` and Wmin taken as at least 1.
* The start is ``floor(c / 64) - floor(width / 2)``, clamped to
  ``[0, 8192 - width]``.
* The method is 0 when d is less than the nadir half-width of ``TRACK``, and
  1 otherwise.

The tracker reads the old window of beam b through port B of ``u_win_tbl``
and writes the new one through port A, all within report. Ring writes are
applied only after report, so a ring write to a beam wins over the tracker's.

9 Output framer
===============

During report the framer reads ``u_det_buf`` from beam 0 to 255 and sends
one frame of 513 words of 16 bits. ``out_clk`` is the core clock divided by
2 and runs whenever the core is out of reset. Data, ``out_valid`` and
``out_last`` change at the core edge at which ``out_clk`` falls, so they are
stable at its rising edge, at which the receiver takes them.

=============  ========================================================
Word           Content
=============  ========================================================
0              header: [15:8] ping count, [7:3] zero, [2] FIFO overflow and
               [1] overrun, the sticky flags as the header is sent, [0]
               framing error of this ping
1 + 2b         detection entry of beam b, bits [15:0]
2 + 2b         detection entry of beam b, bits [31:16]
=============  ========================================================

``out_valid`` is high for the 513 words of a frame and ``out_last`` with the
last one. The ping count is the number of frames sent whole since the core
reset, modulo 256, so the first frame carries 0. A frame lasts 513 out_clk cycles,
1,026 core cycles, and report ends when its last word has been sent.

A core reset aborts a frame in flight. The synchronized reset clears the
``out_clk`` divider and the output registers between core edges, so
``out_clk`` can give a high pulse shorter than a core period while the
outputs clear. The receiver must drop a frame that ends without
``out_last`` and ignore the bus until ``out_valid`` rises again.

10 Clocks
=========

The clock names below are used in every constraint file and in the limits.

=============  ==============================  =================  ===================================
Clock          Source                          Period (ns)        Domain
=============  ==============================  =================  ===================================
``core_clk``   pad ``core_clk``                8.695 (func,       everything but the two below
                                               bist), 40 (shift,
                                               capture)
``rx_clk``     pad ``rx_clk``                  10.0               FIFO write side
``ring_clk``   pad ``ring_clk``                50.0               register ring
``out_clk``    divide by 2 of core_clk, on     17.39              output pins
               port ``out_clk``
=============  ==============================  =================  ===================================

``rx_clk`` and ``ring_clk`` are asynchronous to ``core_clk``. In the test
modes the test clock muxes take both from the core clock pad.

11 Resets
=========

Each domain has its own active-low reset pin. Each pin is taken through a
two-flop synchronizer on its own clock, so a reset is both asserted and
released synchronously, and every clock must run while its reset is
asserted. Every register therefore sees a reset change only just after a
clock edge, and recovery and removal are timed. In the test modes the
synchronizers are bypassed, so that scan controls the resets. The registers
that drive the SRAM enables at the macros are cleared synchronously, and
those that drive SRAM address, data and mask have no reset. A reset can
therefore never tear a write.

11.1 What each reset does
-------------------------

``rst_core_n`` clears the core: phases, counters, lanes, tracker, framer,
BIST and the core's shadow registers, which return to their reset values.
The core side of the FIFO enters a flush (section 11.2), so the FIFO is
emptied on both sides. The ring keeps its registers. A ring request that is
pending is served once more after the reset, which is harmless because every
request is idempotent. Beats that arrive during the reset are dropped.

``rst_rx_n`` clears the write side of the FIFO and starts a flush. When the
flush reaches the core during collection, the ping ends with the framing
error set after its last complete fan, and detection and report run as
usual (section 6.2). Beats at the receive pins are ignored until the flush
has finished.

``rst_ring_n`` clears only the ring: its shift register, its copies of the
registers and its request state. The core keeps its shadow registers and
windows. The ring does not start a new request until the core has dropped
the acknowledge of the last one, so a ring reset never changes the request
data while the core may be reading it.

11.2 FIFO flush
---------------

The two sides of the FIFO clear their pointers through a handshake, so that
neither sees a half-cleared pointer of the other.

1. The write side, while in reset or on seeing the core side's flush level,
   stops writing, holds its pointer and raises its flush request.
2. The core side, while in reset or on seeing the flush request, stops
   reading, discards the FIFO's content, clears its read pointer and raises
   its flush level. A core reset starts here.
3. The write side, on seeing the flush level, clears its write pointer, then
   after two more rx_clk cycles, and once out of reset, drops its request.
4. The core side, on seeing the request drop after having seen it raised,
   drops its flush level and may read again.
5. The write side, on seeing the flush level drop, may write again.

11.3 Minimum reset lengths
--------------------------

Each reset must stay asserted for the length below, which covers its two-flop
synchronizer, the clearing of every pipeline in its domain, and the flush
round trip of section 11.2 on the slower clock.

==============  =====================  ==========================================
Reset           Minimum length         Covers
==============  =====================  ==========================================
``rst_core_n``  16 core_clk cycles     synchronizer, pipelines, flush request seen
``rst_rx_n``    16 rx_clk cycles       synchronizer, flush request seen by core
``rst_ring_n``  8 ring_clk cycles      synchronizer, shift register
==============  =====================  ==========================================

The flush of section 11.2 may go on after a reset ends. No port accepts a
transfer until it has finished. After ``rst_rx_n`` it takes at most 12
core_clk cycles plus 12 rx_clk cycles after the later of the receive reset's
end and the core clock's start. After ``rst_core_n`` alone it takes at most
80 rx_clk cycles (800 ns) after the reset's end: the write side can raise and
drop its whole request while the core side is still in reset, and then
raises it again after 63 rx_clk cycles without an answer. When both resets
are asserted, the bound of the one released last applies.

In each step of the handshake a level crosses through a two-flop
synchronizer. The write side also raises its request again when the flush
level has not fallen 63 rx_clk cycles after the request dropped.

12 Modes
========

The four modes are set by pins, and each mode has its own constraint file.

========  =============  ===========  ===========  =========================================================
Mode      ``test_mode``  ``scan_en``  ``bist_en``  Clocks
========  =============  ===========  ===========  =========================================================
func      0              0            0            all four as in section 10
shift     1              1            0            core_clk pad at 25 MHz clocks every domain through the muxes
capture   1              0            0            as shift
bist      0              0            1            as func, BIST at speed on core_clk
========  =============  ===========  ===========  =========================================================

``bist_en`` is synchronized into the core clock. When it rises, the core
stops the ping in progress (no further history writes, detections or frame
words), drops every beat that leaves the FIFO, and hands the macros to the
BIST, which changes ``A_BIST_EN`` from a flop with both enables low in the
cycle before and after. BIST runs March C- on the 12 banks in parallel and
on both ports of each table: ``(w0) up(r0,w1) up(r1,w0) down(r0,w1)
down(r1,w0) (r0)``. The sequence runs twice, first with the solid data
background and then with the checkerboard. The checkerboard gives
neighbouring bits of a word opposite values, and so finds shorts and
coupling between the data lines of neighbouring bits that solid words
cannot show. The macros take address bits 1 and 0 as the column within each
bit's group of four bit-line pairs and bits 2 and up as the row, so the
background is also inverted on a[0] and a[2]. Cells next to each other in
one bit's columns, and in neighbouring rows, then hold opposite values. The
backgrounds are defined below for bit i of the word at address a, with 0 and
1 the values that March C- writes and reads. The column and row order comes
from the macros' netlists, since the datasheet gives the floorplan only
roughly.

=============  ===========================  =================================
Background     0                            1
=============  ===========================  =================================
Solid          0                            1
Checkerboard   (i mod 2) xor a[0] xor a[2]  not ((i mod 2) xor a[0] xor a[2])
=============  ===========================  =================================

Each operation takes one core cycle, so a run is 2 x 10 x 512 = 10,240
operation cycles. The tables take part at addresses 0 to 255 of each
element and are idle at the others. With synchronization, entry and drain,
``bist_done`` rose 10,252 core cycles (89.1 us) after ``bist_en`` in the
chip testbench run ``+test=bist +seed=9`` on the RTL.

``bist_done`` rises when the checkerboard pass ends and ``bist_fail`` is
high if any macro failed in either pass, and both hold until ``bist_en``
falls. Each macro's pass bit is in the ring's ``BIST`` register. When
``bist_en`` falls the core returns to idle, once the lanes are idle as
described below. A ping that BIST stops ends
without detections ready, and ping busy falls. BIST changes no other status
flag. With ``bist_en`` held high through a core reset, BIST starts again
after the reset. BIST leaves every word at the checkerboard background 0
(0x5555_5555 where a[0] and a[2] differ and 0xAAAA_AAAA elsewhere), so the
windows must be loaded again.

Where BIST stops a ping in detection, the lanes finish the beams that they
hold and their results are dropped. The BIST phase ends only when
``bist_en`` is low and no lane is active (section 24.1), at most 106
core_clk cycles after ``bist_en`` rises, or 11 after it falls where that is
later. The figures of this paragraph and the next come from ``make
probe-bist-stop`` (run R16), which sweeps the stop point over a beam at
width 48 in both methods and the start of the next ping over the cycles
after the stop.

A ping start must come at least 5 core_clk cycles after ``bist_en`` falls
once ``bist_done`` is high, and at least 10 after a run stopped early, which
drains for four cycles before the BIST phase ends. After a run that stopped
a ping in detection, it must also come at least 110 core_clk cycles after
``bist_en`` rose. Beats that leave the FIFO until then are dropped.

13 Status and observation
=========================

``status[4:0]`` gives, from bit 0: ping busy (collection, detection or
report), detections ready (set when report ends, cleared by the next ping
start), overrun, framing error (set at the event of section 5.2, cleared by
the next ping start) and FIFO overflow. Overrun and FIFO overflow are sticky until the
``CONTROL`` clear bit is applied or the core is reset. A beat that arrives
while the FIFO is full is dropped and sets FIFO overflow.

``obs[4:0]`` shows the group that ``CONTROL`` selects.

=======  ===========================================================================
Group    ``obs[4:0]``
=======  ===========================================================================
0        [4] detection interval of section 2, [3:0] lane busy (0 above NUM_LANES)
1        [4] collecting (until detection starts, the drain of section 6.2 included),
         [3] detecting, [2] reporting, [1] FIFO flush, [0] BIST active
2        [4] ring request in the core, from its arrival, the wait for idle included,
         until its acknowledge falls, [3] tracker pass, [2:0] zero
3        [4:0] zero
=======  ===========================================================================

The tracker pass runs from report start to the tracker's last table access
in every report, whether or not the tracker is enabled, since a disabled
tracker still steps through the beams and only leaves out the writes.

Lane busy is high in every cycle in which the lane has a beam in its read
and accumulate pipeline. With every window at width 48, every lane is busy in
every cycle from the first history read of the ping to the last, which the
power-virus run of the testbench asserts.

14 Pads
=======

The pinout has 24 pads on each side. Signal inputs use ``sg13g2_IOPadIn``,
outputs ``sg13g2_IOPadOut16mA`` and ``ring_sdo`` ``sg13g2_IOPadOut30mA``
for its 10 pF load. Supply pads are ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The
table gives each side in order, north and south from west to east, east and
west from north to south. The pad instance of a signal is ``u_pad_`` and the
port name, with a bus bit as ``_N`` (``u_pad_rx_data_7``).

========  ======================================================================================
Side      Pads in order
========  ======================================================================================
North     rx_data[20] .. rx_data[31], IOVSS (u_pad_iovss_n), status[0], status[1],
          VDD (u_pad_vdd_n0), VSS (u_pad_vss_n0), status[2], status[3], status[4],
          IOVDD (u_pad_iovdd_n), VDD (u_pad_vdd_n1), VSS (u_pad_vss_n1), core_clk
East      IOVDD (u_pad_iovdd_e0), out_data[15] .. out_data[8], VDD (u_pad_vdd_e), out_valid,
          out_clk, out_last, VSS (u_pad_vss_e), out_data[7] .. out_data[0], IOVSS (u_pad_iovss_e),
          IOVDD (u_pad_iovdd_e1)
South     IOVDD (u_pad_iovdd_s0), rst_rx_n, test_mode, scan_en, VDD (u_pad_vdd_s0),
          VSS (u_pad_vss_s0), ring_clk, ring_cs_n, ring_sdi, ring_sdo, rst_ring_n,
          IOVSS (u_pad_iovss_s), rst_core_n, bist_en, bist_done, bist_fail, VDD (u_pad_vdd_s1),
          VSS (u_pad_vss_s1), obs[0] .. obs[4], IOVDD (u_pad_iovdd_s1)
West      rx_data[19] .. rx_data[10], rx_valid, VDD (u_pad_vdd_w), rx_clk, VSS (u_pad_vss_w),
          rx_data[9] .. rx_data[0]
========  ======================================================================================

The receive bus takes all 34 positions of the west edge and the west half of
the north edge, so these carry no I/O supply. ``core_clk`` is the
easternmost pad of the north edge. In shift mode ``scan_in[7:0]`` enter on
``rx_data[7:0]`` and ``scan_out[7:0]`` leave on ``out_data[7:0]``.

15 Floorplan
============

15.1 Outline
------------

The core is fixed at RTL freeze from a starting utilization of 52%. The 14
macros cover 1.99 mm2 (12 x 784.48 x 191.34 um plus 2 x 702.83 x 136.97 um)
and the cells about 0.6 mm2, so the core needs about 2.59 / 0.52 = 4.98 mm2,
a square of about 2,233 um. The pods and bands of section 15.2 round this up
to 2,262.24 x 2,260.44 um (4,713 sites and 598 rows), 5.11 mm2.

From the die edge, the seal ring takes 70 um, the bond pads 70 um and the
pads 180 um, so the pad rows end 320 um in. The TopMetal2 core ring needs
31 um outside the core and 8 um clear of the pads. The die is therefore
2,982 um square. Each side's 24 pads of 80 um fill 1,920 um of the 2,342 um
between the corners, with 16 um fillers between pads.

15.2 Pods and bands
-------------------

The history banks form four pods, one for each lane at 4 lanes. In a pod two
banks face each other across a channel 402 um tall (the upper one R0 with its
pins down, the lower one MX with its pins up), and the third bank is turned
by 90 degrees and closes one end of the channel with its pins facing along
it. The lane's logic and the capture flops of all three banks sit in that
channel, so each read word is captured within 50 um of its pins and no read
bus crosses a macro. A pod is 1,025.82 x 784.68 um.

The pods stand 2 x 2 with their open ends facing a vertical spine 180 um
wide in the middle of the core. The west pods (0 and 1) are closed at the
west by a bank in R90, and the east pods (2 and 3) at the east by a bank in
R270. A turned bank's 784 um pin edge is longer than the channel it closes,
so the pins in front of the flat banks' ends face a column of cells 50 um
wide (30 um of rows between the halos) between the turned bank and those
ends, which holds their capture registers and ties. A pod is therefore
1,025.82 um wide. A channel of 60 um separates the pod rows. The core width
is 20 + 1,025.82 + 180 + 1,025.82 + 10.6 = 2,262.24 um and its height 300 +
2 x 784.68 + 60 + 331 = 2,260 um.

At 2 lanes a lane's logic fills the channels of both pods of its column,
and the nets between them can only pass the two middle bank rows in the
spine and the side bands, since the banks block Metal1 to Metal4. The spine
is therefore wider than the first plan's 140 um, and the side bands, which
carry only the 22 and 19 pad nets past the turned banks, give the columns
their width, which the global routes of the closing runs showed to be
needed.

The bands around the pods hold the rest of the logic, as listed below.

============  ==========  ===================================================================
Band          Size (um)   Contents
============  ==========  ===================================================================
North         300         receive FIFO at the west end, beam gate and ping sequencer beside
                          ``u_win_tbl``, core clock entry at the east end
South         331         ring with the core registers, reset synchronizers, tracker and BIST
                          sequencer below the spine, ``u_det_buf``, framer at the east end
Spine         180         write bus to the pod mouths, detections to ``u_det_buf``, clock tree,
                          BIST and scan wiring, nets between the pods of a column
West          20          pad wiring past the turned banks
East          10.6        pad wiring past the turned banks
============  ==========  ===================================================================

15.3 Layers and power
---------------------

Signals use Metal1 to Metal5. The macros block Metal1 to Metal4, and their
supply pins run on Metal4, upright on the flat banks and level on the turned
ones, so Metal5 stripes cross them. The core grid is Metal5, TopMetal1 and
TopMetal2, and the core ring is TopMetal2 on all four sides. Metal5 over the
flat banks and tables carries the supply stripes and a few clock and control
nets, and no read bus crosses a macro. Metal5 over the turned banks, whose straps are on
TopMetal1, is closed to signals, since every pin of a turned bank faces a
column or a channel. The via stacks from the TopMetal1 straps to the rails
keep two columns of cuts, so that they take few of the columns' vertical
tracks.

The VDD ring lies outside the VSS ring. Each is 10 um wide, 5 um apart, and
the VSS ring is 6 um from the core. Where two wires of different nets meet
at the ring, the crossing uses the layers below.

=================================  ===========================================================
Crossing                           Layers
=================================  ===========================================================
VDD straps past the VSS ring       TopMetal2 cut 2 um short of the VSS ring on both sides, a
                                   TopMetal1 bridge under it and a TopVia2 array at each end
VSS straps at the VDD ring         TopMetal2 ending 2 um short of the VDD ring
Pads' VDD bus to the VDD ring      TopMetal2, with a TopVia2 array onto the bus's TopMetal1
Pads' VSS bus to the VSS ring      TopMetal1 from the bus under the VDD ring, with a TopVia2
                                   array onto the VSS ring
Followpins to their ring           via stack to a TopMetal1 landing under the ring and a
                                   TopVia2 array onto it
=================================  ===========================================================

A followpin stack whose landing would come within 1.64 um of a bridge of
the other net is taken out whole, Via1 to TopVia1, and its followpin takes
its supply from the grid inside the core, or goes where it feeds no cell
(section 23.1). Releases 1.0 to 1.4.1
have the east and west sides of both rings on TopMetal1 (section 23).

15.4 Clock tree
---------------

The core clock enters at the north-east corner and is planned as a spine: a
trunk along the north band to the head of the central spine, down the spine,
and branches into the four pod mouths and along the bands, with the trunk
and branch buffers in reserved sites along that path, away from the lane
logic. The estimate is 0.3 ns in the pad, 1.6 ns in trunk and branches and
0.9 ns in the leaf levels, 2.8 ns against the limit of 3.5 ns, with SRAM
clock pins counted as sinks. Leaf clusters hold at most 8 sinks, the fanout
limit of the PDK's cells.

The trunk is placed by script in the reserved sites: five ``sg13g2_buf_16``,
each where the wire from the last one reaches 900 um, on Metal4 and Metal5
with double spacing, from the pad along the north band and down the spine to
two taps at equal depth for the north and south halves. The tree builder
builds the leaf trees below the taps once the unit fences are opened, with
buffers of drive 8 and 16 and a slew aim of 0.15 ns at the registers, and
keeps room beside its leaf buffers in the pod nearest the pad. The rx_clk tree after its pad and test
mux must stay under 0.5 ns at the slow corner, or the receive inputs need
hold delay.

16 Timing budgets
=================

The targets apply at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, early and late, and hold also at the fast corner. Setup
uncertainty is 0.25 ns and hold uncertainty 50 ps. The paths that bind are
listed below.

======================  ===================================================================
Path                    Budget
======================  ===================================================================
History SRAM read       clock-to-output 6.42 to 6.66 ns (6.99 ns derated), so each
                        ``A_DOUT`` goes straight into a flop next to its pins, with about
                        1.2 ns of margin
Table SRAM read         clock-to-output 5.25 to 5.43 ns, registered next to the macro
SRAM input hold         1.05 ns at slow and 0.41 ns at fast on data, mask and address, so
                        each macro is driven from few distinct nets
Receive bus             input delay 4.5 ns max and 1.0 ns min to rx_clk at its pin
Output bus              output delay 7.0 ns to the rising edge of out_clk at its pin; data
                        change at the core edge at which out_clk falls, which leaves
                        8.695 - 7.0 = 1.7 ns for the skew between data and clock pads
Ring                    input delay 20 ns, clock-to-output 12 ns into 10 pF, which is an
                        output delay of 38 ns in the 50 ns period
Status pins             ``status``, ``obs``, ``bist_done`` and ``bist_fail`` settle within
                        12 ns of the core clock edge at its pin, into 5 pF, and hold for
                        3.3 ns, which are output delays of 8.695 - 12 = -3.305 ns, both
                        maximum and minimum
Lane accumulate         one-cycle 40-bit add, below 4 ns
Core clock insertion    3.5 ns max from the pad to every flop and SRAM clock pin, skew 0.6 ns
======================  ===================================================================

17 Power virus and IR drop
==========================

The power virus is the detection phase of one ping with all 256 windows at
width 48, method 1 on every beam and random samples, under 50,000 core
cycles in all. Every lane has a beam in flight in every cycle, and every
history macro is clocked and enabled in every cycle.

Each history word is read once, so at 4 lanes a macro takes one read in six
cycles (6,144 reads in about 3,100 cycles). To hold the chip to a read on
every history macro in every cycle, sign-off power adds to each history
macro the read power of the cycles in which it is not read. Power and drop
are taken at the slow corner (1.08 V, 125 C), where the requirements set
every target. In the slow view a read takes 55.9 pJ, which is 6.43 mW at
115 MHz for a read in every cycle, so the added power is 6.43 x 5/6 =
5.36 mW per macro at 4 lanes and 6.43 x 11/12 = 5.89 mW at 2 lanes, and
6.40 mW at 2 lanes and 125 MHz.

Static drop is linear in current, so 2% of the 1.08 V supply at 1.25 times
the virus power, 21.6 mV, equals 1.6% (17.3 mV) at the virus power, which is
the limit that sign-off applies to each rail. The drop is shared out as
about 0.3% in pads and ring, 0.6% in TopMetal2 and TopMetal1, and 0.7% in
Metal5, vias and rails. The drop map of each rail is drawn at 1.25 times the
sign-off drop, against 21.6 mV.

18 Test
=======

Full scan uses eight chains of equal length, stitched by location after
global placement, with scan in on ``rx_data[7:0]`` and scan out on
``out_data[7:0]`` in shift mode. Lock-up latches sit where a chain passes
between the receive, ring and core clock trees. Clock gates are
``sg13g2_slgcp_1`` with the scan enable on SCE, and the scan enable is
buffered as a tree.

Memory BIST is described in section 12. Each wrapper drives every clock pin
of its macro from one gated clock net, so the functional clock arcs time the
BIST reads.

19 Release 1.1
==============

Release 1.1 changes three behaviours of release 1.0 and nothing else. The
change is made as a functional ECO on the routed database of release 1.0,
which keeps its pins, outline and every placed cell. Where this section
differs from sections 9, 11, 12 and 18, it holds for release 1.1, and those
sections hold for release 1.0.

19.1 Output clock at a core reset
---------------------------------

The ``out_clk`` divider and the frame output registers clear synchronously,
at the first core edge at which the synchronized core reset is low. The
divider otherwise toggles at every core edge. The pin therefore changes only
at core edges, and every high and every low phase lasts at least one core
period (8.695 ns), with or without a reset. At the pin a phase is shorter or
longer than that by the difference between the rise and fall delays of the
output path, as it is outside a reset. The testbench's output checks, and
with them the core reset runs on routed delays, therefore accept a phase
down to 0.5 ns less than one core period at the pin. The pad's own rise and
fall delays differ by 0.45 ns at the slow corner and 0.43 ns at the fast
corner, which leaves the rest of the output path 50 ps at most.

- A reset asserted while ``out_clk`` is high ends the high phase at the next
  core edge, one core period after it began.
- During the reset ``out_clk`` is low.
- At the first core edge after the synchronized reset is released,
  ``out_clk`` rises, so the low phase that spans the reset lasts at least
  the reset's length.
- ``out_valid``, ``out_last`` and ``out_data`` clear at the same core edge
  as the divider. At that edge ``out_clk`` falls, or stays low if it was
  low, so the frame outputs never change at an edge at which ``out_clk``
  rises and the receiver takes a word. A frame in flight is aborted as in
  section 9, and the receiver drops a frame that ends without ``out_last``.
- The first frame after the reset starts as every frame does. Its header is
  the first word after ``out_valid`` rises, and it carries ping count 0.

The frame words keep their relation to ``out_clk``. Outside a reset they
change only at the core edge at which ``out_clk`` falls.

19.2 Masked BIST writes
-----------------------

The BIST drives the mask of each pod's three history banks as two nets, the
high half (bits 63 to 32) and the low half (bits 31 to 0), as the functional
mask is driven. The BIST data of each bank is also driven as halves, each
with an even and an odd bit. After the three March C- passes of section
19.3, two elements run on the history banks alone, with the checkerboard
background. The tables are idle in them, since their functional writes are
full words.

============  ===================================  ===================================
Element       Operations on each word, up          Word after the element
============  ===================================  ===================================
6             w1 high half, w1 low half, r1        background 1
7             w0 low half, w0 high half, r0        background 0
============  ===================================  ===================================

In a half-masked write the masked half is driven with the inverse of the
data that the element writes, so that each masked bit holds the opposite
value to the one it would get. A mask bit stuck at 1 then writes that bit in
the second write of element 6 (high half) or element 7 (low half), and the
read that follows finds it. A mask bit stuck at 0 leaves its bit unwritten,
which the full-word writes of every March C- pass already find. A fault
shows as for any other fault of a macro. ``bist_fail`` is high when
``bist_done`` rises, and the macro's pass bit is clear in the ``BIST``
register.

19.3 Column background
----------------------

Each data bit of a history bank owns four neighbouring bit-line pairs, and
the groups of neighbouring bits touch, so column 3 of bit i lies next to
column 0 of the bit beside it. The checkerboard of section 12 gives those
two columns the same value. A pass of March C- with the column background,
in which every bit of the word at address a is a[0] xor a[2], runs between
the solid and the checkerboard pass. Every cell and its four neighbours in
the array then hold opposite values, across the groups' edges too. The
checkerboard pass stays, since only it gives neighbouring bits of a word
opposite values, and it runs last, so that BIST leaves the macros as in
release 1.0.

=============  ===========================  =================================
Background     0                            1
=============  ===========================  =================================
Solid          0                            1
Column         a[0] xor a[2]                not (a[0] xor a[2])
Checkerboard   (i mod 2) xor a[0] xor a[2]  not ((i mod 2) xor a[0] xor a[2])
=============  ===========================  =================================

A bridge between the two edge columns that acts on reads is also found by
the solid pass, since March C- visits their two words at different times
and so makes the two cells differ. The column background adds the state in
which all four neighbours of an edge cell differ from it.

19.4 BIST length and end state
------------------------------

A run is 3 x 10 x 512 + 2 x 3 x 512 = 18,432 operation cycles. With
synchronization, entry and drain, ``bist_done`` rises 18,444 core cycles
(160.4 us) after ``bist_en`` in the chip testbench run ``+test=bist
+seed=9`` on the RTL, one cycle more or less with the phase of ``bist_en``.
BIST leaves every word at the checkerboard background 0, as in release 1.0
(section 12), so the windows must be loaded again.

19.5 ECO targets
----------------

The ECO's targets are derived from the patch. They bound the figures of the
frozen check of the ECO's sign-off configuration.

The patch is found by comparing the synthesis of the patched RTL with the
release's synthesis, register by register. In it 68 registers change their
next state (u_core/u_mbist's sequencer, data, enables and counters, the
framer's divider and its 18 frame output registers), 36 registers are added
(8 mask, 24 high-half data, and the sequencer's step and background
counters of two bits each) and 2 are removed (the single-bit step and
background registers that those replace). It connects 1,152 macro pins anew, the 768 ``A_BIST_BM`` pins
and the 384 pins of ``A_BIST_DIN[63:32]`` of the 12 history banks.

=================  ======  ==================================================
Figure             Goal    Derivation
=================  ======  ==================================================
cells_added        1,200   507 patch cells (36 registers, 420 gates, 51 ties),
                           8 mask trees of 14 buffers for 96 pins at a fanout
                           of 8, 24 data nets of 16 pins with 2 buffers each,
                           and about 250 for hold repair at the macros' BIST
                           pins and for antenna diodes
cells_removed      1,200   768 tie cells on ``A_BIST_BM``, 2 registers and
                           the 354 gates and buffers of the old next-state
                           cones that no longer drive a live load
cells_moved        0       every release cell is held in place
nets_rerouted      4,500   about 1,450 nets that the ECO routes again or anew,
                           and three times that, since the detailed router
                           also moves neighbouring wires in each region it
                           reopens (an estimate)
=================  ======  ==================================================

20 Release 1.2
==============

Release 1.2 is a new layout of release 1.1's function: release 1.0's RTL
with the ECO's patch, synthesized anew and laid out on release 1.0's die,
pads, pinout, macro placement and supply grid. The RTL and the testbench do
not change. The release recovers the cells, area and power of release 1.1's
layout that no design rule requires. The figures of this section come from
run R09, the analysis of release 1.1's database of run R08 and of trial
layouts of the patched RTL, judged at global routing.

20.1 Cells of release 1.1
-------------------------

Sign-off counts 47,519 placed standard cells and 885,919 um2 of cell area in
release 1.1, without macros, pads, pad fillers and fill cells. The
synthesized netlist holds 37,266 standard cells (660,554 um2). The layout
takes 2,933 of them out (28,029 um2), changes 29,746 kept cells into scan
flops or other sizes (113,979 um2 more) and adds 13,186 (139,415 um2). The
table sorts the added cells by the rule that calls for them.

=============================  ======  =========  ===========================================
Added cells                     Count  Area um2   Rule
=============================  ======  =========  ===========================================
Clock tree                      1,537     37,799  fanout 8 and the clock slew limit
Reset and scan trees            1,691     12,485  fanout 8 on 7,808 and 4,706 pins
Hold buffers                      830      9,618  hold, with the margins of section 20.3
Repair cells                    7,842     64,422  below
Ties                              381      2,765  one tie cell for each constant pin
ECO cells                         797     10,248  release 1.1's patch and its trees
Diodes and lock-up latches         28        294  antenna rule, scan across clock trees
Synthesized cells, renamed         80      1,784  none (netlist cells under new names)
Total                          13,186    139,415
=============================  ======  =========  ===========================================

The reset and scan trees are built at fanout 8, and the setup repair after
the clock tree takes out about 700 of their buffers, so that part of their
fanout buffers stands among the repair cells. The next table gives the
repair cells by the step that inserted them.

==================  =========  =========  ======  =======  =====  =====
Step                ``rebuf``  ``slew``   fanout  max cap  remap  Total
==================  =========  =========  ======  =======  =====  =====
Placement               4,731        653     203        6      0  5,593
Clock tree              1,006        227     183        2    412  1,830
Global routing              0         18     297        1      0    316
Routed repairs              0          2       6        0      0      8
ECO stage                   0         85       1        9      0     95
Total                   5,737        985     690       18    412  7,842
==================  =========  =========  ======  =======  =====  =====

The 7,496 buffers and inverters among them sit in 1,604 buffer trees. The
fanout limit needs 2,205 of them, ``(N - 8) / 7`` on a net of N loads once
the trees' other buffers are counted. The other 5,291 answer slew,
capacitance or setup, or nothing. 2,489 sit on nets of 8 loads or fewer, 664
on nets of 9 to 16, 1,808 on nets of 17 to 64 and 2,535 on nets of more.
Registers drive 4,028 of them, logic gates 2,351, tie cells 617, pads 499
and one an ECO cell. 5,643 sit on nets whose pins span over 600 um.

20.2 Power and IR drop of release 1.1
-------------------------------------

Sign-off's power of the virus detection phase at the typical corner,
150.35 mW (run R08), splits as the table gives. The macros' row holds the 87.12 mW that the configuration
adds for the history banks' unread cycles.

==========================  =========  ==========
Group                       Power mW   Share
==========================  =========  ==========
Macros                         95.014     63.2%
Registers                      27.665     18.4%
Clock network                  14.637      9.7%
Logic                           6.269      4.2%
Pads                            4.140      2.8%
Repair cells                    2.538      1.7%
Hold buffers, ECO cells         0.086      0.1%
Reset and scan trees, ties      0.000      0.0%
==========================  =========  ==========

The IR drop at 1.25 times the virus power rose by about 15% from run R04 to
R05, when the rail via stacks under the TopMetal1 straps went from full
arrays to two columns of cuts. With full arrays on release 1.1's layout the
worst drop falls from 12.39 to 10.46 mV on VDD and from 10.35 to 8.57 mV on
VSS, all of the rise in the worst drop, and the mean drop falls by about 5%.
Full arrays take 12 vertical tracks of Metal2 and Metal4 at every row under
every strap, so release 1.2 keeps two columns, and its drop is held to
release 1.1's (section 20.5).

20.3 Design rules and margins
-----------------------------

The rules of release 1.1 stay as they are.

- The fanout limit is 8, the kit's Liberty ``default_max_fanout`` at every
  corner, which sign-off applies to every net, clocks included. The
  constraints repeat it.
- Slew and capacitance are held to the kit's Liberty limits. Design repair
  on global routes and on the routed design keeps 15% of each limit in
  hand, since sign-off reads the slow corner with 1.12 times the
  capacitance that the layout extracts.
- Hold repair aims at 0.1 ns in the layout, which the macros' data, mask
  and address pins need, and at 0.05 ns on sign-off's reading of the
  parasitics in the last layout stage.
- In release 1.2 the last layout stage repairs setup to +0.50 ns on
  sign-off's reading of the parasitics, the release's bound of section
  20.6, and sizes cells down where their paths have slack above it.

20.4 Cells that no rule requires
--------------------------------

The groups are measured against a trial that lays the patched RTL out with
release 1.0's settings (47,232 cells and 883,600 um2 at global routing), so
that they do not overlap.

- Constant reset net. One tie-high cell drives the reset pins of 2,923 flops
  without a reset through 575 buffers (3,861 um2). The net is constant, so
  it has no slew or setup to meet, and 383 more tie cells (2,780 um2) meet
  the fanout limit: 192 cells and 1,081 um2.
- Repair on a rough placement. The timing-driven placement repairs slew and
  capacitance while the cells are still spread (overflow 0.3 and 0.18) and
  keeps those buffers, 4,731 of which remain in release 1.1 (35,609 um2,
  1.98 mW). A trial that leaves placement without that repair, takes out
  the synthesis buffers first and repairs once the cells stand where they
  stay meets every limit at global routing with +0.69 ns of core setup
  slack, and holds 1,331 cells and 12,766 um2 fewer than the reference.
  Less the constant net, that is 1,139 cells and 11,685 um2, and 0.48 mW at
  release 1.1's 0.42 uW for each of these buffers.
- Ties. The layout gives each of 382 constant macro and gate pins a tie cell
  of its own. The fanout limit lets one tie cell serve up to 8 pins along a
  macro edge, about 56 in all: 326 cells and 2,367 um2.

Together 1,657 cells, 15,133 um2 and 0.48 mW answer no rule. The clock tree,
the reset and scan trees, the hold buffers and the margins of section 20.3
are required and not counted.

20.5 Targets
------------

The targets recover half of section 20.4's cells, area and power. They are
goals on sign-off's own figures in release 1.2's sign-off configuration.
Only the placement repair carries power, so the power goal is half of its
share. A layout that recovers half of each group meets all three goals, and
one that recovers the placement repair alone must take 829 of its 1,139
cells to meet the cell goal, which meets the other two as well.

==============  =========  ===========  ====================================
Figure          1.1        Goal         Derivation
==============  =========  ===========  ====================================
placed_cells    47,519     46,690       47,519 less half of 1,657
cell_area_um2   885,919    878,352      885,919 less half of 15,133
power_mw        150.35     150.11       150.35 less half of 0.48
==============  =========  ===========  ====================================

The run record gives release 1.2's repair cells by the step that inserted
them, and its hold buffers against release 1.1's 830.

20.6 Margins kept
-----------------

Release 1.2 keeps these margins against release 1.1. Slack is sign-off's,
one corner at a time; the output windows and the IR at 1.25 times the
virus power are the project's own checks. Drop is taken at the slow corner
as a share of 1.08 V (section 17), where release 1.1 reads the figures
below (run R15).

====================================  =======================  ====================
Figure                                Release 1.1              Release 1.2 bound
====================================  =======================  ====================
Setup, func and bist, slow corner     +0.563 ns                +0.50 ns or more
Hold, every mode and corner           +0.064 ns, ``rx_valid``  +0.05 ns or more
Output bus setup and hold             +1.259 ns, +7.833 ns     0.1 ns less at most
Status pins setup and hold            +0.587 ns, +0.186 ns     0.1 ns less at most
Receive bus hold, slow corner         +0.064 ns                0.1 ns less at most
Ring output hold, slow corner         +5.156 ns                0.1 ns less at most
Core clock insertion, slow corner     2.436 to 2.775 ns        2.9 ns at most
Core clock skew, slow corner          0.339 ns                 0.40 ns at most
IR at 1.25 times virus power          VDD 1.055%, VSS 0.880%   no higher
IR at virus power (sign-off)          VDD 0.844%               no higher
====================================  =======================  ====================

The ``out_clk`` divider (``u_core/u_framer/out_clk_div``), its buffer
(``u_core/u_out_clk_buf/u_cell``, sg13g2_buf_4) and the buffer's pad net keep
release 1.1's sites and sizes (section 19.1), with a delay cell between the
divider and the buffer (section 20.7), and the core reset runs on
routed delays at both corners must pass with the bench's 0.5 ns phase
allowance. The layout rules of the plan stay: no read bus over a macro,
history read capture within 50 um of ``A_DOUT``, the lane accumulate loop
under 4 ns, signals on Metal1 to Metal5, every supply stripe whole and
eight balanced scan chains.

20.7 Clock tree and forwarded clock
-----------------------------------

Run R10's layout of release 1.2 missed the power goal and four margins of
section 20.6, and one cause lay under all of them: the clock tree. Its
latest sinks, lane registers behind two clock gates, came 0.19 ns later
than release 1.1's, because the tree builder put the second gate and some
branches below it one or two buffer levels deeper than their sinks need.
Its 1,206 leaf buffers, all sg13g2_buf_8, drew 9.5 mW of the clock
network's 15.2 mW. And release 1.2's ``out_clk`` divider drives its buffer
with a sharp edge, where release 1.1's divider output net, loaded by nine
pins and unbuffered, had a slew of 0.89 ns: the forwarded clock reached its
pin 0.45 ns sooner after the core clock, and the output bus lost that much
setup margin.

Release 1.2 therefore changes the core clock's tree as built, before any
repair, timed on the placement's parasitics, so that the hold repair after
the tree times the tree as it stays. The receive and ring trees behind
their test muxes, whose registers capture ports, stay as built.

- **Latest branches.** A cell on the way to the latest sink is moved up one
  level, onto the input net of the buffer that drives it, where that net
  has room under the fanout limit of 8; failing that, a buffer on the way
  is sized up from sg13g2_buf_8 to sg13g2_buf_16. A change stays only if,
  timed again, the latest sink comes earlier and no sink comes earlier than
  the earliest sink of the tree as built, so the skew only narrows. Buffers
  left without loads are taken out. The changes go on until the latest
  sink is 0.14 ns earlier than as built, on the placement's parasitics,
  which read the latest sinks 0.2 to 0.3 ns later than sign-off does and
  rank them a little differently.
- **Buffer sizes.** A buffer of the tree that drives no macro is sized down
  from sg13g2_buf_8 to sg13g2_buf_4 where the slew at the pins that it
  drives stays within 0.20 ns at the slow corner, the aim of the tree
  builder's own leaves being 0.15 ns and the slow library's limit 2.5 ns,
  and no sink below it comes later than the latest sink after the first
  change. The leaf buffers go first and the buffers inside the tree second.
  On the placement's parasitics a leaf sized down comes 18 ps later on
  average and 51 ps at most.
- **Forwarded clock.** A delay cell, sg13g2_dlygate4sd3_1, stands between
  the divider's output and the ``out_clk`` buffer. The divider, the buffer
  and the buffer's pad net keep release 1.1's sites and sizes. The cell's
  rise and fall delays differ by about 30 ps at the slow corner, within the
  50 ps that section 19.1 leaves the output path besides the pad.

21 Release 1.3
==============

Release 1.3 is the 125 MHz grade. It is release 1.1's function, release
1.0's RTL with the ECO's patch, laid out anew from release 1.2's flow on
release 1.0's die, pads, pinout, macro placement and supply grid. The same
routed layout is signed off at 125 MHz against the locked limits
``bdp_chip_125`` and at 115 MHz against ``bdp_chip``, so one mask set
serves both grades. The RTL and the testbench do not change. The figures of
this section come from run R12: release 1.2's routed database of run R11,
timed at 8.0 ns on sign-off's parasitics, and a trial layout at 8.0 ns taken
to global routing.

21.1 Grades
-----------

The grades differ in the core clock and the forwarded clock alone. The table
gives the periods of each mode's clocks.

==============  ==========  ==========  ====================================
Clock           125 MHz     115 MHz     Modes
==============  ==========  ==========  ====================================
``core_clk``    8.0 ns      8.695 ns    func, bist
``out_clk``     16.0 ns     17.39 ns    func, bist (core clock divided by 2)
``rx_clk``      10.0 ns     10.0 ns     func, bist
``ring_clk``    50.0 ns     50.0 ns     func, bist
``core_clk``    40.0 ns     40.0 ns     shift, capture
==============  ==========  ==========  ====================================

Setup uncertainty stays 0.25 ns, hold uncertainty 50 ps and on-chip
variation 5%. Each grade has its own constraints for func and bist, which
differ in the core period and the status pins' output delays.

21.2 Budgets at 8.0 ns
----------------------

The budgets of section 16 tighten as the table gives. The others stay: the
receive bus, the ring, the lane accumulate loop under 4 ns, the SRAM input
hold and the core clock insertion.

=================  ==========================  ==========================
Path               115 MHz                     125 MHz
=================  ==========================  ==========================
History read       8.695 - 0.25 - 6.99         8.0 - 0.25 - 6.99
                   = 1.46 ns                   = 0.76 ns
Table read         8.695 - 0.25 - 5.70         8.0 - 0.25 - 5.70
                   = 2.75 ns                   = 2.05 ns
Output bus skew    8.695 - 7.0 - 0.25          8.0 - 7.0 - 0.25
                   = 1.445 ns                  = 0.75 ns
Status settle      8.695 + 3.305 = 12.0 ns     8.0 + 3.3 = 11.3 ns
Status hold        3.305 ns                    3.3 ns
=================  ==========================  ==========================

A read budget covers the capture flop's setup time, the wire and logic from
the macro's output pin to the flop, and the skew between the macro's clock
pin and the flop's, late on the macro's side and early on the flop's, with
5% on the part of the two clock paths that they do not share. The wrapper's
clock gate lies on the macro's side alone. The budget holds for the
functional capture (``bank_sample`` and ``mouth_sample`` of each pod, within
50 um of ``A_DOUT``) and for the BIST collar's capture register, which every
``A_DOUT`` bit also reaches through the collar's enable multiplexer. The
collar's registers stand in the south band, so the 50 um rule applies to the
functional capture alone. BIST runs at speed, so the collar has no timing
exception. The 6.99 ns is the macro's clock-to-output at its largest load.
At the load of the layout it is lower, and sign-off's setup slack of the
read, at least the margin of section 21.6, is the figure that binds.

The status pins (``status``, ``obs``, ``bist_done``, ``bist_fail``) settle
within one period and 3.3 ns of the core clock edge at which they change
and hold their old value for 3.3 ns, so both output delays are -3.3 ns at
125 MHz. That is the widest window in which the chip bench can sample them.
With routed delays the bench samples a change window LOW to HIGH, in ns
after the launching edge, at (HIGH + P + LOW) / 2, which must come after
HIGH and before P + LOW. The windows of the runs with routed delays are
therefore set by grade.

========  ==============  ============  ===============================
Corner    Grade           Window (ns)   Sample after the edge (ns)
========  ==============  ============  ===============================
Slow      115 MHz         5.0 to 12.0   12.85
Slow      125 MHz         4.0 to 11.3   11.65
Fast      both            1.2 to 6.0    7.95 (115 MHz), 7.6 (125 MHz)
========  ==============  ============  ===============================

The slow window at 125 MHz leaves 0.35 ns to either side of its sample.
Sign-off's port checks bound the latest change at the slow corner and the
earliest at the fast corner (3.3 ns and the hold margin). The earliest
change at the slow corner is bounded by the runs with routed delays alone,
in which every change of these pins must fall inside the window after one
of the last three edges. In run R11 sign-off read release 1.2's status pins
at +0.757 ns of setup and +0.172 ns of hold against 12.0 and 3.305 ns.

21.3 Release 1.2 at 8.0 ns
--------------------------

Release 1.2's routed layout (run R11), timed at 8.0 ns with sign-off's
parasitics at the slow corner, misses setup by 0.174 ns at three endpoints,
all in the lanes' solver (``tag_offset`` to ``s_mag`` and ``s_phase``, 22
to 27 cells deep). The table gives the endpoints under +0.30 ns by path
group. Func and bist read the same.

============================  =========  ==========  ======  =========
Path group                    Endpoints  Worst (ns)  Depth   Under 0
============================  =========  ==========  ======  =========
History read, BIST collar           197      +0.136      16          0
History read, lanes                   2      +0.292      14          0
Table read                            0          --      --          0
Output bus                            0          --      --          0
Status pins                           2      +0.058      20          0
Divider                               0          --      --          0
Lanes                                17      -0.174      27          3
Tracker                               0          --      --          0
BIST                                  0          --      --          0
Other (register ring, gate)           2      +0.035      25          0
============================  =========  ==========  ======  =========

By slack, 2 endpoints lie between -0.2 and -0.1 ns, 1 between -0.1 and 0,
5 between 0 and +0.1, 32 between +0.1 and +0.2 and 180 between +0.2 and
+0.3 ns.

Every history read meets setup in that layout, but the collar's reads of
banks 1 and 2 use 28 and 50 ps more than the 0.76 ns budget. They meet
because the macros' clock-to-output reads 6.79 to 6.82 ns at their load,
0.17 to 0.20 ns under the budget's 6.99 ns. The table gives each bank's
worst read into the BIST collar, which binds in every bank. Used is skew,
wire and setup together.

======  ==============  ==========  =========  ==========  ==========
Bank    Skew (ns)       Wire (ns)   Setup      Used (ns)   Slack (ns)
======  ==============  ==========  =========  ==========  ==========
0       0.224           0.205       0.323      0.752       +0.187
1       0.168           0.300       0.320      0.788       +0.154
2       0.202           0.288       0.320      0.810       +0.136
3       0.037           0.210       0.325      0.572       +0.378
4       0.029           0.292       0.321      0.642       +0.301
5       -0.012          0.193       0.323      0.504       +0.441
6       0.104           0.208       0.321      0.633       +0.306
7       0.112           0.210       0.327      0.649       +0.294
8       0.124           0.209       0.325      0.658       +0.282
9       0.057           0.228       0.331      0.616       +0.324
10      0.083           0.205       0.326      0.614       +0.327
11      0.068           0.283       0.321      0.672       +0.289
======  ==============  ==========  =========  ==========  ==========

The functional capture uses 0.43 to 0.65 ns of its budget with no wire
(slack +0.292 to +0.512 ns). The two table macros' reads into the collar
have +1.49 and +1.54 ns. The collar's worst read, bank 2 at +0.136 ns,
lies 0.086 ns above the margin, so the collar's read capture needs no RTL
change, and none is planned. Release 1.3's own check reports these
figures for its layout at the slow corner.

21.4 Flow timing against sign-off
---------------------------------

Release 1.2's flow read timing differently from sign-off in three places.
Each is traced to its cause on run R11's database, and release 1.3's flow
removes it.

- **Via resistance.** The platform's RC settings give every via a tenth of
  the technology LEF's resistance (2 ohms for 20), and the database keeps
  that value, so the layout stages extracted the routed design with it.
  Sign-off sets the LEF's values again before it extracts. On run R11's
  database the flow's extraction read the receive bus's slow hold 0.08 ns
  and core setup 0.07 ns higher than sign-off's, which the last stage's
  three delay cells and its setup figure rested on. With sign-off's SPEF
  read into the flow's timer, the receive bus read +0.147 ns (sign-off
  +0.145) and setup +0.514 ns (+0.521).
- **Last stage.** Release 1.3's last stage times the routed design on
  OpenROAD's extraction of its DEF, with the kit's rules and the LEF's via
  resistances, which equals sign-off's SPEF net for net, scaled by 1.12 and
  0.88 for the slow and fast corners. It repairs setup to +0.08 ns and hold to
  +0.06 ns on that reading, the margins of section 21.6 and 30 and 10 ps
  for the wires that it routes after the repairs. Sign-off's own SPEF,
  read by the flow's timer, gave the receive bus's hold 2 ps above
  sign-off. The receive bus's delay cells of release 1.2 are dropped.
- **Clock estimates.** The clock tuning of section 20.7 timed the tree on
  the placement's estimates, which went by the platform's wire values alone
  and read the core clock's sinks 0.285 ns later than sign-off on average,
  spread by 0.096 ns, so the latest sinks were ranked wrongly. Release 1.3's
  stages give the estimates the extraction rules and the LEF's via
  resistances. On run R11's placement they then read each sink within
  1 ps of the nominal extraction on average, spread by 0.036 ns, and
  0.090 ns earlier than sign-off's slow corner, which takes 1.12 times the
  capacitance.

21.5 Cost and goals
-------------------

The trial synthesizes the patched RTL at 8.0 ns and lays it out with
release 1.2's flow to global routing. Synthesis gives 37,325 standard cells
(661,046 um2) against 37,266 (660,401 um2) for release 1.2's synthesis at
8.695 ns. At global routing
the trial holds 46,168 cells against 46,292 of release 1.2's flow. It has
105 more hold buffers, 41 fewer clock tree, reset tree and repair cells,
and 247 more of synthesis's buffers taken out. Its cell area is 423 um2
lower, of which the sizing of the cells that both layouts hold adds
363 um2. No pipeline flop is added. The trial's setup reads -0.225 ns at global routing, on one path
from the core reset synchronizer through its buffer tree to a clock gate's
enable, where release 1.2 read +0.811 ns at 8.695 ns.

The cost of the grade lies in the repair after routing. The last stage must
reach +0.08 ns at 8.0 ns, which is +0.775 ns at 8.695 ns, 0.254 ns beyond
release 1.2's +0.521 ns. Release 1.2's trials bought 0.138 ns of setup
with 899 cells and 12,610 um2 (run R10, attempts 1 and 2), so the grade
costs about 1,650 cells and 23,200 um2, and 0.69 mW at 0.42 uW for each
added buffer. The trial's own limiting path, the reset tree into a clock
gate's enable, reads at global routing on estimates that read about 0.6 ns
worse there than once extracted, and is not costed apart. The cell and area
goals are the estimates on release 1.2's figures (run R11) times 1.02. The
power goal is the power at which release 1.2's drop, scaled with power,
reaches the IR bound of section 21.6 on VDD, 147.88 x 1.032 / 1.016 =
150.20 mW, since drop follows current. The goals are sign-off's figures at
115 MHz, and each lies within the cap of 5% over release 1.1's.

==============  ========  =========  =========  ====================  ==========
Figure          1.1       1.2 (R11)  Estimate   Goal                  1.1 + 5%
==============  ========  =========  =========  ====================  ==========
placed_cells    47,519    46,509     48,035     49,000                49,895
cell_area_um2   885,919   862,598    885,375    903,100               930,215
power_mw        150.35    147.88     148.57     150.20                157.87
==============  ========  =========  =========  ====================  ==========

The same cell and area goals stand in the 125 MHz configuration. Power at
125 MHz is recorded without a goal, with the history macros' unread cycles
at 55.9 pJ x 125 MHz x 11/12 = 6.40 mW each at 2 lanes (section 17).

The power goals of this section and of section 20.5 were derived from power
at the typical corner. Sign-off takes power at the slow corner (section 17),
where release 1.2 reads about a fifth less, so the goals stand as derived
and bind less than they did.

21.6 Margins
------------

Slack is sign-off's, one corner at a time. The output windows and the IR at
1.25 times the virus power are the project's own checks. At 115 MHz the
layout also keeps release 1.2's port bounds of section 20.6, since release
1.3 replaces it at that grade.

====================================  ============================  ===========================
Figure                                125 MHz                       115 MHz
====================================  ============================  ===========================
Setup, func and bist, slow corner     +0.05 ns or more              +0.745 ns, from 125 MHz
Hold, every mode and corner           +0.05 ns or more              +0.05 ns or more
Port budgets                          every one met                 every one met
Output bus setup and hold             --                            1.159 ns, 7.733 ns or more
Status pins setup and hold            --                            0.487 ns, 0.086 ns or more
Receive bus hold, slow corner         --                            -0.036 ns or more
Ring output hold, slow corner         --                            5.056 ns or more
Core clock insertion, slow corner     2.9 ns at most                2.9 ns at most
Core clock skew, slow corner          0.40 ns at most               0.40 ns at most
IR at 1.25 times virus power          2% per rail                   VDD 1.055%, VSS 0.880%
``out_clk`` phase, reset runs         within 0.5 ns                 within 0.5 ns
====================================  ============================  ===========================

The layout rules of section 20.6 stay: no read bus over a macro, history
read capture within 50 um of ``A_DOUT``, the lane accumulate loop under
4 ns, signals on Metal1 to Metal5, every supply stripe whole and eight
balanced scan chains. The ``out_clk`` divider, its delay cell and its buffer
keep release 1.2's cells and release 1.1's sites. Detailed routing ends
with no router marker, and global routing within the flow's limit of five
congested gcells.

22 Releases 1.4 and 1.4.1
=========================

Release 1.4 is release 1.3 with groups of spare cells in its base layers
and no change of function. Release 1.4.1 is the first metal-only ECO on
release 1.4. It uses only cells already in release 1.4, changes only
Metal1 to Metal4 and Via1 to Via3, and makes the status, observation and
BIST pins change at a core reset only on timed paths. Both are signed off at
125 MHz against the locked limits ``bdp_chip_125`` and at 115 MHz against
``bdp_chip``, with release 1.3's goals and margins (sections 21.5 and
21.6). The figures of this section come from the trial layouts of run R14.

22.1 Spare groups
-----------------

A group holds the kinds of cell that the ECO of release 1.1 used. Its 507
cells were 36 flip-flops with reset, 60 inverters, 75 NAND and 64 NOR
gates of two to four inputs, 29 AND and OR gates, 179 AND-OR and OR-AND
gates, 13 XOR and XNOR gates and 51 tie cells. A complex gate is rebuilt
from a multiplexer or from a NAND or NOR gate with an inverter, so the
group carries two of each of those. The flop is the kit's scan flop with
reset, so that it can join a chain, and one flop among 12 gates and flops
matches the ECO's 36 of 456. The table gives one group.

====================  =====  ==========  ====================================
Cell                  Count  Area (um2)  Inputs
====================  =====  ==========  ====================================
``sg13g2_sdfrbpq_1``      1       63.50  D, SCD, SCE, CLK, RESET_B tied low
``sg13g2_mux2_1``         1       18.14  A0, A1, S tied low
``sg13g2_xor2_1``         1       14.52  tied low
``sg13g2_and2_1``         1        9.07  tied low
``sg13g2_or2_1``          1        9.07  tied low
``sg13g2_nand2_1``        2       14.52  tied low
``sg13g2_nor2_1``         2       14.52  tied low
``sg13g2_buf_1``          1        7.26  tied high
``sg13g2_inv_1``          2       10.89  tied low
``sg13g2_tielo``          4       29.03  drive the other 24 inputs, 6 each
``sg13g2_tiehi``          1        7.26  drives the buffer, 7 loads free
Group                    17      197.78
====================  =====  ==========  ====================================

Outputs are left open. The kit's fanout limit of 8 binds the tie cells, so
each tie-low cell takes at most 7 inputs and keeps a load free. The
tie-high cell drives the buffer's input, so that it is never a cell without
connections, which netlist tools may drop or count as absent, and keeps 7
loads for the tie-offs of an ECO. The
spares carry dont_touch, stay out of the scan chains and are never
repaired or removed.

The core (2,262 x 2,260 um) is cut into 11 x 11 squares of 205.7 x
205.5 um, and each square's group goes to the free space nearest its
centre, so a register lies within half a square's diagonal, 145.5 um, of
its own square's group where that group stands at the centre. The squares
are placed by this rule alone. The 12 squares over the turned banks of the
west and east pods hold no rows and take no group. A cell may take only
fill space that keeps 0.48 um clear of routed Metal1 and of the vias on
it, and each of its pins needs a gap of 0.9 um in the routed Metal2 above
it, where the router can drop a via. In a crowded square the group may
spread to 40 um from its flop, then move into the squares around, and last
spread to 80 um.

==========================================  ====================
Figure (run R14)                            Value
==========================================  ====================
Groups                                      109 of 121 squares
Cells                                       1,853
Area                                        21,557 um2, 2.5%
Fill cells taken out and placed again       2,107 and 1,768
Tie nets routed                             545
Group's spread, cell to centre              98.7 um at most
Registers beyond 150 um of a group          10 of 7,848
Farthest register from a group              184.5 um
==========================================  ====================

The 10 registers beyond 150 um sit in lane 1's divider at the gap between
the east pods, where routed Metal2 over the fill leaves no place for a
compact group. The area share lies within the 1% to 3% of the plan.

22.2 Release 1.4's layout
-------------------------

The groups go into release 1.3's routed database as a full-layer change.
Fill is taken out only under a group and placed again in the rest of each
removed fill cell's span. The tie nets are routed on Metal1 to Metal4 in a
session where every other net is special wiring of its own shapes, and
their wiring is spliced into release 1.3's DEF, so every release 1.3 wire
stays as it was and release 1.3's timing holds. The frozen check against
release 1.3's DEF keeps the placement, pins, pin order and outline, with the
groups and the replaced fill cells listed as exceptions. The goals are
release 1.3's, with the spares counted: 49,000 placed cells, 903,100 um2
and 150.20 mW at 115 MHz. The margins are those of section 21.6 at both
grades.

22.3 The fix
------------

The twelve registers that drive ``status[4:0]``, ``obs[4:0]``,
``bist_done`` and ``bist_fail`` cleared through their asynchronous reset
from the synchronized core reset, which falls at a core edge E0. The path
through the reset tree and the clear arc to the pad is not timed. In
release 1.4.1 the registers clear through their data input at E1, the edge
after E0, the same edge at which the frame outputs clear since release 1.1.
Each change of the pins at a reset is then launched by a core edge on a
timed path. The table gives each register's sources (after the ECO patch of
release 1.1) and what the change needs.

=============  ==========================================  =================  =============
Register       Next state from                              Clear of sources   Change
=============  ==========================================  =================  =============
``status[0]``  ping busy (sequencer phases)                 at E1              reset tied, AND
``status[1]``  detection ready                              at E0              reset tied
``status[2]``  overrun flag                                 at E0              reset tied
``status[3]``  ping error or stray flag                     at E0              reset tied
``status[4]``  FIFO overflow flag                           at E0              reset tied
``obs[4]``     detection phase (select 0)                   at E1              reset tied, AND
``obs[3]``     0 (select 0, two lanes)                      constant           reset tied
``obs[2]``     0 (select 0, two lanes)                      constant           reset tied
``obs[1]``     lane 1 busy (select 0)                       at E1              reset tied, AND
``obs[0]``     lane 0 busy (select 0)                       at E1              reset tied, AND
``bist_done``  BIST done                                    at E0              reset tied
``bist_fail``  BIST fail                                    at E0              reset tied
=============  ==========================================  =================  =============

The observation select clears at E0, so every ``obs`` bit takes its select-0
source at E1. Sources that clear at E0 (asynchronously) give the reset value
at E1 and while the reset is held, so tying the register's reset pin high is
the whole change. Sources with a synchronous clear still hold their old value
at E1, and those four registers take a two-input AND of their old data input
and the core reset from a spare group. At four lanes ``obs[3:2]`` would carry
lane busy bits as well, and the RTL clears ``obs`` up to the lane count.

After the fix the pins change at a reset only at E1, through the registers'
clock-to-output. They settle within 11.3 ns of E1 at 125 MHz and 12.0 ns at
115 MHz, and hold their old value for 3.3 ns and 3.305 ns after it, as at any
other edge (section 21.2). Sign-off times these paths with the status pins'
port budgets. The core reset now also reaches the four AND gates as data, on
a core-clock path that sign-off times.

22.4 Metal-only rules
---------------------

Release 1.4.1 starts from release 1.4's routed DEF. No cell is added,
removed, moved or resized, and fill is never removed or placed again. Each
of the twelve registers keeps its cell and site, and its reset pin moves to
the output of the nearest spare tie-high cell with a load to spare. The
four gated registers take the nearest unused spare AND, whose inputs leave
their tie-low nets for the register's old data net and its old reset net,
a buffered copy of the core reset synchronizer's output.

The touched nets are routed on Metal1 to Metal4 in a session where every
other net is special wiring of its own shapes, and their wiring is spliced
into release 1.4's DEF. A net that only lost pins keeps its wiring with the
dead branches cut back to their first shape on Via4 or above, which stays
joined to the net. A net that lost one pin and gained
another keeps its wiring too, and the new pin is reached by a branch routed
to a piece of its Metal2 to Metal4 wiring, since several of these nets run
on Metal5. Shapes on Via4 and up of every touched net must come out
unchanged, which the routing session and the splice both check.

The masks that may change are Metal1 to Metal4 and Via1 to Via3. The base
layers and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are held.
Sign-off's frozen check against release 1.4 keeps the base layers, pins,
pin order and outline and holds the six upper layers. Metal fill is added to
the GDS after the database, so an own check compares the GDS of releases
1.4 and 1.4.1 layer by layer, fill and labels included, and fails on any
difference outside the seven masks.

The count of rerouted nets is bounded by what the change touches. Each
register's old reset net and its tie-high net make at most 12 and 12 nets.
Each gated register adds its old data net, the AND's output net and the
one or two tie-low nets of the AND's inputs, at most 4 nets for each of 4
registers. The bound is therefore 40 nets, with cells added, removed, moved
and resized at 0.

22.5 Tests
----------

The fault shows only with routed delays, and the tests judge each release
by what it is meant to do at a reset.

- **Reset paths on the routed layout.** With the flops' clear arcs timed on
  sign-off's slow SPEF, every path from the core reset synchronizer's last
  stage to the twelve pins is reported with its arrival after the core edge
  that launches it. Release 1.4 has such a path to each of the twelve pins,
  arriving 13.6 to 16.8 ns after the edge against a settle window that ends
  at 11.3 ns (125 MHz), and the check must fail on it. Release 1.4.1 must
  have none, at both grades.
- **Reset runs with routed delays.** The bench's reset run on the final
  netlist with each corner's SDF. Releases 1.3 and 1.4 keep the window of
  5.0 to 7.5 ns (fast) and 12.0 to 17.0 ns (slow) after an edge for a falling
  pin during a reset. Release 1.4.1 runs without it at both corners and
  grades and must pass. Release 1.4's run without the window must fail. The
  bench takes a change as launched by any of the last three core edges, so
  at 125 MHz and the slow corner a clear that arrives 13.6 to 16.8 ns after
  its edge lands inside the next edge's window of 4.0 to 11.3 ns and passes.
  The run fails at the fast corner, where the clears arrive between two
  edges' windows.
- **Cycle-exact bench test.** The run ``+test=reset_edge`` asserts five core
  resets in mid-traffic, with the twelve pins set in different ways, and
  requires the pins and the frame outputs to be 0 from the same core edge.
  Release 1.4's RTL fails it by one edge, and release 1.4.1's passes.
- **Equivalence.** Sign-off proves release 1.4.1's routed netlist equal to
  the synthesis of its RTL, register by register, in functional mode.
- **GDS comparison.** Planted changes on Metal5, TopMetal1 fill, Activ, a
  layer outside the kit's list, a Via4 cut, labels in the top cell and in a
  library cell and Metal1 inside a library cell must each fail the
  comparison, and a change on Metal2 must pass.

22.6 Goals and margins
----------------------

Both releases keep the goals of section 21.5 with the spares counted and the
margins of section 21.6 at each grade. Release 1.4.1's frozen check adds
cells added, removed, moved and resized at 0 and at most 40 rerouted nets.
Routing ends with no router marker. If a bound or the held layers are
missed after three well-founded attempts, the miss is listed with its best
figure and cause, release 1.3 stays current, and its two-grade sign-off and
own checks return to make signoff.

23 Release 1.4.2
================

Release 1.4.2 is release 1.4.1 with the east and west sides of both core
rings on TopMetal2, so that the whole ring is TopMetal2 (section 15.3).
Releases 1.0 to 1.4.1 drew the ring with one layer for each direction,
TopMetal1 upright and TopMetal2 level, which put the east and west sides on
TopMetal1. The change is made on release 1.4.1's routed DEF and touches
supply wiring alone. No cell, pin or signal wire changes, and the function,
timing and spare groups are release 1.4.1's.

23.1 The change
---------------

Each east and west side keeps its place and width and moves to TopMetal2.
The TopVia2 arrays that joined straps, pad connections and corners to the
old sides are taken out, since those now meet the side on TopMetal2. The
crossings of section 15.3 are then made as the table gives.

===========================================  =====  ==================================================
Step                                         Count  Shapes
===========================================  =====  ==================================================
VSS straps cut back from the VDD side        44     TopMetal2 ends 2 um short of the side
VDD straps bridged under the VSS side        27     TopMetal1 bridge, TopVia2 arrays up to 20 um long
VSS pad connections moved to TopMetal1       48     TopMetal1 from the pads' bus, one TopVia2 array
Followpin stacks landed under their side     573    TopMetal1 landing of 10 x 2 um, five TopVia2 cuts
Followpin stacks on a bridge of their net    66     none added
Followpin stacks too close to a bridge       133    stack taken out whole, Via1 to TopVia1
Rail pieces without a cell or a feed         77     followpin taken out with its stacks
===========================================  =====  ==================================================

A TopVia2 array at a bridge's inner end runs towards the core as far as
the grid's TopMetal1 allows, to at most 20 um, since each cut has 2.2 ohm.
The rail pieces that go are the rows between the west edge of the core and
the turned banks (10 um long), which hold no cell. A stack goes whole since
one cut at TopVia1 alone would leave a Via4 pad of 0.14 um2 on Metal5, under
the kit's least Metal5 area of 0.144 um2 (rule M5.d).

23.2 Rules and tests
--------------------

- **No signal or cell change.** Sign-off's frozen check against release
  1.4.1's DEF keeps the base layers, pins, pin order and outline, and the
  goals hold cells added, removed, moved and resized at 0 and rerouted nets
  at 2, since the count takes the supply nets, which the change routes
  again.
  The stage stops on a short or a spacing fault of the new TopMetal1, on
  a rail that feeds a cell and loses its stack, on a stack taken out whose
  Metal2 to Metal5 meets another wire of its net, and on any via left under
  a TopVia1 taken out.
- **Ring layers.** The routed target check holds each side of both rings to
  TopMetal2. It must fail on release 1.4.1 on its four TopMetal1 sides and
  pass on release 1.4.2.
- **GDS comparison.** Against release 1.4.1's GDS, every metal and via layer
  may change, and the base layers, their labels and every library cell must
  be the same.
- **Supply.** Sign-off's grid check, router check, rule decks with the
  kit's extra rules and drop at the slow corner (section 17).

23.3 Goals and margins
----------------------

Release 1.4.2 keeps the goals and margins of section 22.6, with the drop
bounds of section 21.6, at both grades.

24 Release 1.4.3
================

Release 1.4.3 is a metal-only ECO on release 1.4.2 that ends the BIST phase
only when no lane holds work of the ping that BIST stopped (section 12). It
uses four spare gates of release 1.4, changes only Metal1 to Metal4 and
Via1 to Via3, and keeps the rules of section 22.4 with release 1.4.2's
routed DEF as its start. The core ring, the timing and the spare groups
are otherwise release 1.4.2's.

24.1 The change
---------------

A lane is active while a descriptor is offered to it, while a beam is in
its read and accumulate pipeline (lane busy, section 13), at the end of a
beam and the solve's start, while the solve runs and while a result waits
for the arbiter. The lane's clock gate is enabled by the same set. The
sequencer ends the BIST phase when ``bist_en`` is low and no lane is
active, where release 1.4.2 took lane busy and the waiting results alone.

The four gates below make the new phase end from nets of release 1.4.2.
Each net is named by the registers that it depends on, which the edit
checks before it changes anything. The gates at the lanes drive 1.2 mm
and 1.3 mm of wire to the sequencer, so they are an OR and a NAND, whose
pull-up is a single transistor.

=====  =====================  ======================================================  =========================
Gate   Spare cell             Inputs                                                  Output net
=====  =====================  ======================================================  =========================
OR2    spare_02_07_or2_0      lane 0 solve; lane 0 descriptor, end of beam,           ``bist_end_lane0_active``
                              solve start or result
NAND2  spare_07_07_nand2_0    lane 1 idle of descriptor, end of beam, solve           ``bist_end_lane1_active``
                              start and result; lane 1 idle of pipeline and
                              solve
NOR2   spare_03_09_nor2_0     ``bist_end_lane0_active``, ``bist_end_lane1_active``    ``bist_end_idle``
AND2   spare_03_09_and2_0     release 1.4.2's phase end, ``bist_end_idle``            ``bist_end``
=====  =====================  ======================================================  =========================

Release 1.4.2's phase end already holds lane busy and the waiting results
of both lanes, ``bist_active`` and the phase itself. Its two loads, in the
next state of ``ph_bist`` and ``ph_idle``, move to ``bist_end``.

24.2 Rules and tests
--------------------

- **Metal-only rules.** Section 22.4 with release 1.4.2's routed DEF as the
  start. The edit's four new nets are routed, the five nets that gain a
  gate input keep their wiring and are extended, and the four tie-low nets
  that lose them are pruned, so at most 13 nets are routed again. Sign-off's
  frozen check against release 1.4.2's DEF keeps the base layers, pins, pin
  order and outline and holds Via4 to TopMetal2, and the goals hold cells
  added, removed, moved and resized at 0.
- **Edit check.** Lane 1's net given in place of lane 0's must fail the
  edit's check of the registers behind each net, and nothing is written.
- **Rule check.** A rule check of release 1.4.2's DEF and of release
  1.4.3's must find no marker added and none on a touched net.
- **Equivalence.** Sign-off proves release 1.4.3's routed netlist equal to
  the synthesis of its RTL, register by register, in functional mode.
- **Bench run.** The run ``+test=bist_stop`` stops a ping in detection with
  a short ``bist_en`` pulse and checks the next two frames whole. Release
  1.4.2's RTL fails it and release 1.4.3's passes.
- **GDS comparison.** Against release 1.4.2's GDS only Metal1 to Metal4 and
  Via1 to Via3 may change, fill included.
- **Phase end and ping start.** ``make probe-bist-stop`` builds the chip
  bench with a monitor of the BIST phase and stops BIST at every cycle of a
  beam in detection, in collection, in report and in idle, and also lets it
  complete. For each stop it finds the earliest ping start that is taken
  whole, and it fails when a figure exceeds the limits of section 12. Run
  with a ping-start limit of 100 cycles after the rise, it must fail.

24.3 Goals and margins
----------------------

Release 1.4.3 keeps the goals and margins of section 23.3 at both grades,
with at most 13 rerouted nets.
