.. ============================================================================
.. r16_release_1_4_3.rst : BIST phase end with idle lanes
.. ============================================================================

=================================================
R16 Release 1.4.3: BIST Phase End with Idle Lanes
=================================================

These are development runs made at 8 threads on 2026-12-26, in a clone
whose build folder held run R15's layouts. Release 1.4.3 was made and
signed off with the scripts of commit 144eb71 on release 1.4.2's routed
DEF, which the chain rebuilt to run R15's digest (``262bd107...``). No
``make signoff`` of the whole project was run.

Run R17 (run record R17) later took the ring stage's cut stacks out whole
and put the fill on one lattice, and signed releases 1.4.2 and 1.4.3 off
again with the kit's extra rules; this run's DEF digests, GDS and DRC are
those of the scripts before.

1 Fault
=======

A BIST run that stops a ping in detection, and is itself stopped a few
cycles later, left a lane holding a result of the stopped ping. The
sequencer ended the BIST phase on lane busy and the waiting results alone.
Lane busy covers the read and accumulate pipeline, not the end of the beam,
the solve's start or the solve, so with ``bist_en`` low the phase could end
while a solve was running. Its result then arrived in idle, where the
arbiter does not acknowledge, and the next ping's arbiter wrote and counted
it first. ``final_write`` came while each lane still held its last real
result (beams 254 and 255), which was carried into the next ping in the
same way, frame after frame, until a core reset.

The new bench run ``+test=bist_stop +seed=12`` raises ``bist_en`` for 41
core cycles at cycle 16 of beam 99 of each lane, with every window at width
48 in method 1, and checks the next two frames whole. On release 1.4.2's
RTL (release 1.4.1's) it fails at the first frame::

    first ping after the stop: beam 254 window 0xe0000 n 40
        got      valid 1 method 1 quality 90 range 1251 (19.547 samples)
        expected valid 1 method 1 quality 160 range 800 (12.500 samples)
    %Error: bdp_chip_tb.sv:1029: Assertion failed in bdp_chip_tb.check_frame: first ping after the stop: 2 frame words differ from the model

The simulator, which goes on past the first error, also shows the second
frame's beams 254 and 255 with the first frame's entries. Over seeds 1 to
40 at 8.0 and 8.695 ns, every run failed on the old RTL and passed on the
new one (160 runs).

2 Mend
======

``eco/rtl_1_4_3.patch`` gives each lane an output ``active``: a descriptor
offered, lane busy, the end of the beam, the solve's start, the solve and a
result waiting, the set that already enables the lane's clock gate. The
BIST phase ends on ``ph_bist && !bist_active && lane_active == '0``. Lane
busy and the observation bits are unchanged.

The other ways a ping stops were read for the same fault. BIST in
collection finds the lanes idle, since no descriptor is offered before
detection. BIST in report finds them idle too, since report starts only
after the 256th result, and the tracker and the framer clear on the abort.
A core reset clears every lane register, and a receive reset ends a ping in
collection. The probe of section 5 stopped pings in collection and report
as well and found no result in idle.

3 ECO
=====

The edit takes five nets of release 1.4.2 by the registers behind them and
adds four spare gates.

==========================  ====  =============  ==========================  =========
Spare cell                  Pin   Old net        New net                     From (um)
==========================  ====  =============  ==========================  =========
spare_02_07_or2_0           A, B  tie-low        ``_01428_``, ``_01431_``    124.3
spare_07_07_nand2_0         A, B  tie-low        ``_01443_``, ``_01451_``    175.9
spare_03_09_nor2_0          A, B  tie-low        both lanes' active          26.1
spare_03_09_and2_0          A, B  tie-low        ``_04495_``, idle           34.0
``_54656_``, ``_29726_``    B     ``_04495_``    ``bist_end``                34.0
==========================  ====  =============  ==========================  =========

The distance is from the middle of the cells that a gate joins. ``_01428_``
is lane 0's solve, ``_01431_`` its descriptor, end of beam, solve start and
result, ``_01443_`` and ``_01451_`` lane 1's idle nets, and ``_04495_`` the
old phase end. The first edit made lane 0's part with a NOR2, and an early
sign-off failed on its wire::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_03_09_nand2_1/B 2.577 ns (at most 2.507), spare_02_07_nor2_1/Y 2.57 ns (at most 2.507)

The router takes lane 0's net over 1.2 mm around the history banks and lane
1's over 1.3 mm. An OR2, whose output stage has a single pull-up
transistor, met the limit in the next edit.

The held route at first stopped on 56 router markers, all minimum-area
markers on VDD and VSS Metal5 pieces under the ring's east and west sides
of release 1.4.2 (0.7 x 0.2 um), which no routing session changes and
which sign-off's decks pass. Commit 9c2c427 counts a marker whose sources
are all held or supply nets apart. Releases 1.4 and 1.4.1, built again with
it, gave their digests unchanged, and release 1.4.3's route reads::

    held: router violations 56, 56 on held or supply wiring alone
    splice: touched nets unchanged from Via4 up: 13 of 13
    splice: new wiring of the touched nets by layer: Metal1 3 shapes 1.3 um, Metal2 22 shapes 29.6 um, Metal3 85 shapes 2167.4 um, Metal4 29 shapes 1118.9 um, Via1 14 shapes, Via2 21 shapes, Via3 54 shapes
    splice: reference: untouched net entries identical: 47052 of 47052, 4 new nets
    check: PASS, 13 nets

The routed DEF has the MD5 ``0b69d72ed513991e4b1cd5d7ae1e736c``. The planted
fault and the rule check of the spliced DEF::

    edit with lane 1's net for lane 0's: failed as it must
    drc: 13 markers on untouched nets, 0 not in the base DEF's report
    gds layers: 57 layers, 10 changed, 0 outside the allowed set, 0 library cells differ: PASS

The 13 markers are those of release 1.4's DEF (run R14). Against release
1.4.2's GDS, Metal1 to Metal4 and Via1 to Via3 changed, fill included.

4 Sign-off
==========

``make r143-signoff-grades SIGNOFF_FLAGS=--record`` made the GDS and both
grades' sign-offs with their own checks::

    PASS  equiv        6 of 6 items passed, 344 s
    PASS  bench        17 of 17 items passed, 357 s
        note: the runs took 91 s in all; over 40 s makes gatesim and mutants slow
    PASS  electrical   37 of 37 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 2000 s
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS bdp_chip_125-r143: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bdp_chip-r143: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===================  ===================  ===================
Figure                              Bound (125 / 115)    125 MHz              115 MHz
==================================  ===================  ===================  ===================
Sign-off                            PASS                 PASS, 30 passed      PASS, 30 passed
Cells added, removed, moved         0, 0, 0              0, 0, 0              0, 0, 0
Cells resized                       0                    0                    0
Rerouted nets                       13                   13                   13
Power, slow corner                  -- / 150.20 mW       130.18 mW            120.09 mW
Setup, func and bist                +0.05 / +0.745 ns    +0.099 (+0.104) ns   +0.799 (+0.804) ns
Hold, every mode and corner         +0.05 ns             +0.060 (+0.062) ns   +0.060 (+0.062) ns
==================================  ===================  ===================  ===================

The figures in brackets are release 1.4.2's. The mutants that survive are
the four of release 1.4.2's sign-off, none on the new lines.

5 Limits after a stopped run
============================

``make probe-bist-stop`` (commit 438730a) builds the chip bench with a
monitor of ``ph_bist`` and the lanes and stops BIST at consecutive cycles
of a ping, each time searching for the earliest ping start at the pins that
is taken whole. On release 1.4.3's sources, at four jobs in 8 minutes::

    case                  stops  rise>end  fall>end start>rise start>fall  worst stop: phase end / ping start
    detection, method 1     688       129       102     126.00      99.14  detect_method1_pulse120:1000 / detect_method1_pulse120:1002
    detection, method 0     320        79        75      76.03      71.12  detect_method0_pulse17:1006 / detect_method0_pulse17:1102
    collection              440        26        11      22.84       7.88  collect_pulse17:1 / collect_pulse3:3
    report                  320        26        11      22.94       6.98  report_pulse17:1 / report_pulse4:2
    idle                    240        26        10      23.03       7.05  idle_pulse17:0 / idle_pulse4:0
    completed run            32     18475         4   18471.00       1.02  done:27 / done_detect:8
    limits: detection phase end 106 <= 106 after the rise; detection ping start 126 <= 130 after the rise; stopped run ping start 7.88 <= 10 after the fall; completed run ping start 1.02 <= 5 after the fall: PASS

With pulses of 4 and 17 cycles a stop in detection ends the phase at most
106 cycles after the rise and takes a ping 103.14 cycles after it (seed 71
at 8.695 ns; 103.11 at 8.0 ns). A pulse of 120 cycles ends the phase 9
cycles after the fall. Specification 12 now gives 110 cycles after the rise
for a ping start after a stop in detection, with the 10 after the fall of
any stopped run and the 5 after a completed one, which the probe confirms.
The sentence that ``bist_en`` must stay high for 200 cycles is gone, since
the bench run breaks it on purpose. With the ping-start limit set to 100,
the summary fails as it must::

    FAIL: detection ping start 103.14 cycles after the rise at detect_method1_pulse4_115mhz:1054 exceeds its limit of 100

A first set of probe runs, before the probe was put into the tree, read the
report row 0.25 cycles lower; the other figures are the same.

6 Own checks
============

The grades' lists of own checks ran after the sign-offs, and every step
passed: 51 and the views at 125 MHz, 23 and the views at 115 MHz. Among
them are the bench runs with routed delays (BIST, planted SRAM faults, and
the core reset without a reset window at both corners), the reset paths to
the status pins, the budgets, the ECO's planted fault and rule check, and
the GDS comparison with its planted faults::

    check-activity         pass     384 s
    check-reset-clock-sdf-slow pass     244 s
    check-reset-clock-sdf-fast pass     235 s
    reset_pins: PASS, no path from the core reset synchronizer to the 12 pins
    eco-bist-end-bad       pass       1 s
    eco-bist-end-drc       pass      75 s
    gds layers bad cases: 10 of 10 as expected: PASS
    ir: drop scaled by 1.25, limit 2.0% of 1.08 V, 0 rails missed                         (125 MHz)
    ir: drop scaled by 1.25, limit 2.0% of 1.08 V, VDD 1.055%, VSS 0.880%, 0 rails missed (115 MHz)

=========  ====================  ====================  ====================  ====================
Rail       1.4.2, 125 MHz        1.4.3, 125 MHz        1.4.2, 115 MHz        1.4.3, 115 MHz
=========  ====================  ====================  ====================  ====================
VDD worst  11.65 mV, 1.079%      11.65 mV, 1.079%      10.74 mV, 0.995%      10.74 mV, 0.995%
VSS worst  8.98 mV, 0.832%       8.98 mV, 0.832%       8.28 mV, 0.767%       8.28 mV, 0.767%
=========  ====================  ====================  ====================  ====================

``make r143-signoff-grades`` took 105 minutes beside CI and the probe and
ended with exit status 0. ``make ci`` passed on a clean clone of commit
79b8fa7 with an empty home folder in 29 minutes, its bench lane on release
1.4.3's sources (bench 17 of 17 items, coverage 99.9% of lines and 99.5% of
branches).

7 Not run and weaknesses
========================

- ``make signoff`` of the whole project, and ``signoff run --release`` on
  the configurations of releases 1.4 to 1.4.3.
- The first ``eco-bist-end-bad`` call ran with 4 threads, against the
  stage's setting of 8, so make began the ECO stage again and removed part
  of its work folder while the rule check ran; both were stopped. The stage
  was made again at 8 threads to the same DEF and database digests, and the
  two checks then passed.
- Adding ``tests/probe`` made the patched source trees again while the own
  checks ran; their ``rtl`` and ``tb`` files are unchanged by it.
- Both grades' sign-offs synthesized release 1.4.3's RTL at once into one
  folder, since the netlist's stamp held another thread count from an
  earlier call. Sign-off's equivalence passed on the result. Commit 9f88482
  makes the netlist ahead of the grades; the sign-offs of releases 1.4.1
  and 1.4.2 start the same way and are unchanged.
- The chip bench's observation checks in groups 0 and 1 do not allow for a
  BIST run stopped early, so ``+test=bist_stop`` uses group 3, whose pins
  cannot show that the lanes were busy at the stop. The run aims at the
  middle of a beam by the present lane, solve and FIFO timing.
- The unit bench of the ping sequencer raises BIST only in collection.
- The bench took 91 s at 125 MHz in sign-off against the 40 s asked for.
