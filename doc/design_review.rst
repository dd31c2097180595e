.. ============================================================================
.. design_review.rst : review findings of the Durgan-BDP plan
.. ============================================================================

==============================
Durgan-BDP Design Review Table
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding below has a failing case, a severity, the change made to the
plan or the reason for none, and the test or run that covers it. Findings R1
to R9 come from the first review of the plan, and C1 to C5 from a second one.
All findings held for the plan as first written. Findings D1 to D7 come from
a review of the changes after the first routed layout: the floorplan widths,
the columns beside the turned banks, the status pin timing, the output bus
relation, the scripted clock trunk, the second BIST background and the
board's input edge. Findings E1 to E9 come from a review of the release 1.1
ECO (specification 19), given only the requirements, the specification and
the ECO's plan. D3, D4 and D5 are closed in release 1.1. Findings F1 to F5
come from a review of the plan for release 1.2, and G1 to G8 from a review
of release 1.2's targets and margins (specification 20), given only the
requirements, the specification and the plan. Findings H1 to H4 come from a
review of the plan for release 1.3, the 125 MHz grade, and K1 to K8 from a
review of its budgets and targets (specification 21), given only the
requirements, the specification and the plan. Findings J1 to J4 come from a
review of the plan for releases 1.4 and 1.4.1, the spare cells and the
first metal-only ECO (specification 22).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two banks facing each channel, a lane that owns three banks reads
       its third bank across 383 um of back-to-back macros on Metal5, or
       through a 2 mm detour, against a read margin of 1.2 ns.
     - high
     - Four pods of three banks around each lane's channel, open ends on a
       central spine. At 2 lanes the far pod's word takes one register stage.
     - Placed and routed timing of every ``A_DOUT`` path with the distance to
       its capture flop, and a routing report of signal wires over macros.
   * - R2
     - A 48-sample window whose phase ramp of 205 counts per sample wraps at
       offsets 10.3 and 30.3 gives a plain fit of 43.87 instead of 20.3, and
       the detection is marked valid.
     - high
     - Segments split at phase steps over 2,048 counts, and the lane fits the
       segment with a sign change and the largest S (specification 7.3).
     - Model and bench cases with wrapped ramps of 205 and 150 counts per
       sample, expecting 20.30 and 30.70 to within 1/64 sample.
   * - R3
     - Each history word is read once, so a macro takes one read in six
       cycles, and the virus would draw 13 mW in the history macros instead
       of 77 mW.
     - high
     - The virus keeps every macro clocked and enabled, and sign-off power
       adds the unread cycles' read power to each history macro.
     - The virus run's assertion that every lane is busy in every cycle, and
       the IR run with the added macro power.
   * - R4
     - A ring write of start 980 to a beam of start 1,000 during fan 1,005
       leaves offsets 5 to 24 holding the previous ping, and the result is
       valid but wrong. A ring write and a tracker write to one beam had no
       order.
     - high
     - Ring requests cross into shadow registers and apply only while idle,
       after the tracker's last write.
     - Bench runs with ring writes during collection, detection and report,
       and to the beam the tracker writes.
   * - R5
     - Start 8,160, a ping of 8,300 fans and the bottom at offset 40.5 give a
       range of 524,832, which a 19-bit field stores as 544.
     - high
     - A 20-bit range field, and at most 8,192 fans with a framing error
       beyond.
     - Bench cases at start 8,144 with full width and a ping of 8,300 fans.
   * - R6
     - A receive reset while the end beat waits in the FIFO removes it, so
       collection never ends and every later ping is an overrun.
     - high
     - A ping start during collection, or the receive flush reaching the
       core, ends the ping with the framing error set.
     - Bench runs with the receive reset around the end beat and a ping
       without its end beat, each followed by a good ping.
   * - R7
     - The core copy of the receive reset clears FIFO pointers asynchronously
       during a read, and a core reset 0.5 ns after a table write clears the
       address within the macro's hold time.
     - high
     - Crossing resets are synchronous clears, SRAM enables clear
       synchronously, and SRAM address, data and mask registers have no
       reset.
     - Bench runs with each reset at every cycle offset of a table write and
       a FIFO transfer, then a table read-back.
   * - R8
     - A BIST read clocked on a separate ``A_BIST_CLK`` branch is timed by the
       arcs of ``A_CLK``, and ``bist_en`` raised during an access switches the
       port in mid-access.
     - high
     - One gated clock net drives both clock pins of a port, and
       ``A_BIST_EN`` changes from a flop with both enables low in the cycle
       before and after.
     - Bist-mode timing at both corners, the BIST simulation on RTL and
       netlist, and a bench run that raises ``bist_en`` in mid-ping.
   * - R9
     - A beam disabled by width 0 is re-enabled by the tracker, and width 63
       at 4 lanes writes words 24 to 31 into the next beam's words.
     - medium
     - Every consumer takes a width above 48 as 48, and the tracker never
       rewrites a beam of width 0.
     - Bench cases with widths 0, 48, 49 and 63 beside valid neighbours over
       two pings.
   * - C1
     - One beat is lost in fan 500 of a ping that ends on its end beat in
       fan 1,999. Beam 40 with start 1,000 and width 48 gets n = 48 and reads
       samples left by an earlier ping, so its detection is valid but wrong.
     - high
     - The last sample is the last complete fan before the first framing
       error, however the ping ends, and n = 0 when no fan completed
       (specification 6.2).
     - Model self-test of this case, and the bench's range run with one beat
       lost in fan 500 of a ping that ends later on its end beat, expecting
       an invalid detection for a beam whose window starts after fan 500.
   * - C2
     - With both FIFO pointers at 10, a receive reset clears four Gray bits of
       the write pointer at once. If the pointer reaches the core a cycle
       before the clear does, the core reads slot 10 as a new beat. A ring
       reset can likewise clear request data while the core reads it.
     - high
     - The write side holds its pointer until the core side has flushed and
       acknowledged, then clears it (specification 11.2). Ring request data
       has no reset, and the ring starts no request until the acknowledge is
       low.
     - FIFO unit test with both resets at every step of the handshake and
       unequal synchronizer delays, and the bench's resets in each cycle of
       a transfer.
   * - C3
     - In a window cut to n = 16, offset 16 holds an old sample of phase -100
       and weight 0. It gives the second segment a sign change, and its fit
       lands at 16.99, outside the window, where 3.33 is right.
     - high
     - Offsets of weight 0 take no part in the step and sign tests, and each
       active offset is compared with the previous active one
       (specification 7.3).
     - Lane unit test and model self-test of this case, expecting a valid
       detection at 3.33.
   * - C4
     - During collection the host writes beam 10's window and then beam 11's.
       The second write overwrites the first in the shadow registers, and one
       beam keeps its old window although both writes completed.
     - medium
     - A request pending bit readable through the ring, refusal of further
       requests while it is set, and a sticky refusal flag (interface 2.3).
     - Bench ring run with a second request while one is pending.
   * - C5
     - The core reset falls just before an edge while the tracker writes beam
       127. The address register samples the beam counter while it clears and
       may write beam 127's window to beam 35.
     - high
     - Every reset is asserted as well as released through its synchronizer,
       so no register sees it change between edges (specification 11).
     - Bench runs with the core reset at every cycle offset of a table write,
       then a table read-back, and recovery and removal timing of the
       synchronized resets.
   * - D1
     - A trunk with a buffer in each of the 19 reserved sites from the pad to
       the foot of the spine costs 0.12 to 0.14 ns a stage at the slow corner,
       2.4 to 2.8 ns in all, and with 0.9 ns of leaf levels and the 5% derate
       the insertion reaches 3.4 to 3.9 ns against 3.5 ns.
     - high
     - The trunk takes a buffer only where the wire from the last one reaches
       900 um, on Metal4 and Metal5: five ``sg13g2_buf_16`` from the pad
       along the north band and down the spine, with the tree builder's
       leaf trees below two taps.
     - The own clock check from the pad at both corners in every mode on the
       closing layout, and the trunk report of the clock tree stage.
   * - D2
     - Taps at different trunk depths (north band at stage 8, south band at
       stage 19) spread the leaf trees' arrivals by 1.3 to 1.5 ns at the slow
       corner, and trees built from separate taps are not balanced.
     - high
     - Two taps, for the north and south halves, at equal depth: the branch
       that is shorter in wire gets a second buffer in the middle site, and
       every register and macro hangs below one of the two taps.
     - The own clock check's skew at both corners in every mode on the
       closing layout.
   * - D3
     - The macros decode address bits 1 and 0 as the column within a bit's
       four bit-line pairs and bits 2 up as the row. A checkerboard inverted on
       address bit 0 alone leaves neighbouring rows equal, so it tests the bit
       lines no better than solid words.
     - medium
     - Bit i is (i mod 2) xor a[0] xor a[2] (specification 12). Neighbouring
       bits of a word, neighbouring rows and three of every four neighbouring
       columns then differ; the columns where one bit's group meets the next
       stay equal. Release 1.1 adds a March C- pass with the column
       background a[0] xor a[2], in which all four neighbours of every cell
       differ (specification 19.3).
     - The BIST unit bench, and the BIST run on the final netlist with a
       planted bridge. In release 1.1 a cell at a group edge that fails only
       when its four neighbours hold the opposite value, planted in the macro
       model of one bank, is missed by release 1.0 and found by release 1.1.
       A read bridge between the two edge columns is found by both, because
       March C- makes the two cells differ in the solid pass.
   * - D4
     - The BIST mask pins are tied high, so no BIST write is masked. A mask
       bit stuck at 1 lets the odd sample's write overwrite bit 8 of the even
       sample, and both passes still report a pass.
     - medium
     - Release 1.1 drives each pod's BIST mask as two nets and adds two
       elements of half-masked writes, with the masked half driven inverted
       (specification 19.2).
     - A mask bit stuck at 1, planted in the macro model of one bank, is
       missed by release 1.0 and found by release 1.1 on the RTL and on the
       final netlist with the delays of both corners (run R08). A mask bit
       stuck at 0 is found by both releases, by the full-word writes.
   * - D5
     - The output clock's divider and the frame output registers clear
       asynchronously on the synchronized core reset. A core reset in
       mid-frame that lands just after a core edge at which ``out_clk`` rose
       gives a high pulse of 0.6 to 1.5 ns at the pad while the outputs
       clear.
     - medium
     - Release 1.1 clears the divider synchronously, so every ``out_clk``
       phase lasts at least one core period (specification 19.1).
     - A bench assertion on the length of every ``out_clk`` phase, in every
       run, and the run ``reset_clock``, which asserts the core reset at each
       offset within the ``out_clk`` period and at four frame words. On
       release 1.0 it fails at 821,011.100 ns (core cycle 94,413) with a high
       phase of zero length in the RTL, and with five high phases of 4.652 ns
       on release 1.0's netlist with the slow delays. Release 1.1 passes on
       the RTL and on the ECO's netlist with the delays of both corners
       (run R08).
   * - D6
     - A multicycle hold given only from the framer's output registers also
       moves the hold check of ``out_valid`` into the framer's clock-gate
       enable by a core period, inside one clock and with no proof.
     - low
     - The exception names the 18 frame ports as its end points.
     - The sign-off exceptions check, which lists each exception's end
       points.
   * - D7
     - With the spine at 150 um, global routing left congested gcells where
       each lane's nets between a pod's channel and the gap between the pod
       rows turn round the banks' corners into the spine.
     - medium
     - The spine stays at 180 um, and the 50 um columns take their width
       from the side bands (20 and 10.6 um), which carry 22 and 19 pad nets.
     - Global routing of the closing layout with 0 congested gcells.
   * - E1
     - A core reset that asserts just after the edge at which ``out_clk``
       rose clears ``out_valid``, ``out_last`` and ``out_data`` between
       edges, before that rise reaches the pin. At the last word the receiver
       can take ``out_valid`` and ``out_last`` high with data bits already
       cleared, a whole frame with a wrong last word, and the output bus's
       relaxed hold does not time the reset path.
     - medium
     - The frame outputs clear synchronously at the same core edge as the
       divider, so they never change at an edge at which ``out_clk`` rises
       (specification 19.1).
     - A bench assertion, active in the core reset too, that the frame
       outputs never change at a core edge at which ``out_clk`` rises. It
       fails on a patch that kept the asynchronous clear, at words 0, 256 and
       512 of ``reset_clock``.
   * - E2
     - The BIST writes through the macros' BIST port, so the functional mask
       nets (two a pod, 96 pins each) and the functional mask inputs are
       tested by neither BIST nor scan. A functional low-half mask stuck at 1
       in one pod passes both, and each odd sample's write then overwrites
       the even sample.
     - medium
     - None in this release. Running the masked elements through the
       functional port would put a multiplexer on every functional input of
       the 12 banks, on the history read and write paths. The fault changes
       every detection, so a functional ping with known samples finds it.
       Listed in the README.
     - The chip bench's detection runs, checked against the model, exercise
       both functional mask nets of every pod.
   * - E3
     - No check shows that elements 6 and 7 find anything. With the masked
       half driven with the written data instead of its inverse, the BIST
       still passes a good memory.
     - medium
     - Faults planted in the macro model of one bank, each of which must
       clear that bank's pass bit.
     - The BIST unit bench, which checks the data, high-half data and mask of
       every operation and fails on a sequencer that does not invert the
       masked half, and the mask faults on the RTL and the final netlist.
   * - E4
     - With the column pass last, BIST would leave the window table at
       a[0] xor a[2], so half the beams at width 0, against release 1.0 and
       interface 2.3.
     - medium
     - The passes run solid, column, checkerboard, and the masked elements
       use the checkerboard, so BIST leaves the macros as release 1.0 did.
     - The chip bench's table read-back after BIST, unchanged from release
       1.0.
   * - E5
     - The frozen check's exceptions named only the 768 tie cells, while the
       ECO also removes two registers and the old next-state gates and
       buffers.
     - low
     - The exception list is written from the ECO's own list of removed
       cells, and the targets are derived from the patch (specification
       19.5).
     - The frozen check and goals of the ECO's sign-off.
   * - E6
     - 34 more flops stitched each to its nearest chain would spread the
       chain lengths by up to eight, against chains of equal length.
     - low
     - New flops are assigned by count, so the chains stay within one flop of
       each other.
     - The scan flush check on the ECO database, and the chain report.
   * - E7
     - Each high-half BIST data net drives 16 pins against a fanout limit of
       8, and the release's low-half nets lose half their load, which cuts
       their hold slack at the macros.
     - low
     - The ECO buffers the nets that it adds and repairs hold in every mode
       at both corners, on release nets too.
     - The electrical and slack checks of the ECO's sign-off.
   * - E8
     - Equivalence against the patched synthesis proves the copy of the
       cones, not the patch.
     - low
     - The sign-off also compares the ECO netlist with the patched RTL.
     - The equiv and rtl checks of the ECO's sign-off.
   * - E9
     - The BIST length varies by a cycle with the phase of ``bist_en``, so a
       check on one exact count can fail with routed delays.
     - low
     - The specification gives 18,444 cycles within one, and the bench
       checks a lower bound.
     - The BIST runs on the RTL and on the final netlist with delays.
   * - F1
     - Raising the constraints' fanout limit of 8 either recovers nothing or
       fails sign-off's electrical check on every net of 9 to 64 loads, and
       takes the split buffers that give the SRAM BIST data nets their hold.
     - high
     - The limit stays, with the kit's Liberty as its reason; only cells
       beyond fanout 8, slew, capacitance, setup and hold are candidates.
     - The cell analysis of run R09 by step and rule, and the electrical
       check of release 1.2's sign-off.
   * - F2
     - Fixed floors on cells, area and power contradicted each other: half
       the repair buffers left 117 cells of headroom and asked 9.13 um2 of
       each removed buffer.
     - high
     - Goals on placed_cells, cell_area_um2 and power_mw, derived from the
       analysis and each below release 1.1's (specification 20.5).
     - The goals of release 1.2's sign-off, set before its first layout.
   * - F3
     - A release 1.2 setting in the common constraints, the settings file or
       a hashed path reruns and changes release 1.0's database.
     - high
     - Release 1.2 has its own constraints, settings, stage scripts and
       synthesis script outside the files that release 1.0's stages hash.
     - The DEF digests of releases 1.0 and 1.1, compared by make signoff.
   * - F4
     - A third bench lane repeats 512 s of bench and mutants on the same
       sources and pushes CI well past 20 minutes.
     - medium
     - One lane judges the patched sources under release 1.2's
       configuration; release 1.0 keeps lock, design and synthesis.
     - The CI time of the closing commit.
   * - F5
     - Bounds at the requirements' limits gave margin away, and nothing
       bounded the out_clk phase, of whose 0.5 ns allowance the pad takes
       0.45 ns.
     - high
     - Bounds against release 1.1 (specification 20.6); the out_clk divider,
       buffer and pad net keep release 1.1's sites and sizes.
     - Release 1.2's slack and port figures, the clock check and the core
       reset runs on routed delays at both corners.
   * - G1
     - The power goal asked more of the placement repair than the cell and
       area goals, since the constant net and the ties draw no power.
     - high
     - The power goal is half of the placement repair's share alone, and
       the text says which recoveries meet all three goals.
     - The power split by group of release 1.2 beside release 1.1's in the
       run record.
   * - G2
     - The added cells left 86,000 um2 of the growth from synthesis
       untraced, so the goals judged sizing and scan as well.
     - high
     - Specification 20.1 gives the removed cells, the kept cells' growth
       from scan flops and sizes, and the added cells, summing to sign-off's
       885,919 um2.
     - The cell origin report of both releases in the run record.
   * - G3
     - The IR bound at 1.25 times the virus power is the project's check,
       not sign-off's figure, and the receive bus and ring rows gave no
       figure.
     - high
     - Specification 20.6 gives both IR figures and the receive bus and ring
       slacks of release 1.1.
     - Release 1.2's own IR check and sign-off's ir and slack checks.
   * - G4
     - Buffers taken from register-to-macro paths come back as hold buffers.
     - medium
     - Release 1.2's hold buffers are reported against release 1.1's 830.
     - The cell origin report of release 1.2 in the run record.
   * - G5
     - A rerouted out_clk pad net or a resized divider can take the last
       50 ps of the phase allowance.
     - medium
     - The divider and buffer are named and keep their sites and cells; the
       buffer and its pad net are held from repairs.
     - The core reset runs on routed delays at both corners and the
       windows report's core_clk to out_clk delay.
   * - G6
     - The rows of the analysis overlapped: the constant reset net's buffers
       and the placement repair were counted in both groups.
     - medium
     - The groups are measured against one reference trial of the patched
       RTL, the constant net apart from the placement repair.
     - Run R09's trial figures at global routing.
   * - G7
     - The power split and the IR measurement of the plan were missing.
     - medium
     - Specification 20.2 gives both; release 1.2 keeps the two-column via
       stacks for the routing tracks that full stacks take.
     - Release 1.2's IR maps against release 1.1's.
   * - G8
     - Arithmetic slips: tie areas at 7.26 um2, the sum of drivers, the
       stages of 1,038 cells and the net saving of the constant net.
     - low
     - Every table of specification 20 recomputed from the cell origin
       report.
     - The cell origin report of release 1.1 (run R09).
   * - H1
     - Status pins budgeted to settle in 12 ns and hold 3.3 ns at 8.0 ns
       could not be sampled by the chip bench: with the slow window 5.0 to
       12.0 ns the runs with routed delays sample at 12.5 ns, past their
       limit, and fail.
     - high
     - The status pins settle within 11.3 ns and hold 3.3 ns at 125 MHz
       (both output delays -3.3 ns), and the windows of the delay runs are
       set by grade (specification 21.2).
     - Sign-off's port slack on the status pins at 125 MHz and the runs with
       routed delays at both corners and both grades.
   * - H2
     - The BIST collar's read capture was left out of the SRAM budget, and
       at 8.0 ns it was estimated about 0.10 ns short.
     - medium
     - The collar's capture gets the functional capture's budget; an RTL
       change stays possible if the layout cannot close it.
     - Run R12's read of every ``A_DOUT`` end on release 1.2's database at
       8.0 ns (specification 21.3) and sign-off's bist-mode slack at
       125 MHz, with release 1.3's budget report.
   * - H3
     - A cost cap at release 1.1's figures contradicted the setup margin.
     - medium
     - The setup margin is +0.05 ns at 125 MHz, and the goals are derived
       from a trial at 8.0 ns, within 5% of release 1.1's figures
       (specification 21.5).
     - The goals of release 1.3's sign-off configurations.
   * - H4
     - Moving every earlier sign-off out of make signoff dropped the release
       1.1 ECO, and own checks at 125 MHz alone left the 115 MHz grade
       without its delay runs.
     - medium
     - The ECO stays signed off in make signoff, and the checks that depend
       on the period run at both grades.
     - The list of sign-offs and own-check steps of the release run.
   * - K1
     - The collar's reads of banks 1 and 2 use 0.788 and 0.810 ns against
       the 0.76 ns read budget, and meet setup only because the macros'
       clock-to-output at their load is 0.17 to 0.20 ns under 6.99 ns.
     - high
     - Specification 21.2 states that the budget takes the clock-to-output
       at the largest load and that sign-off's setup slack binds; 21.3
       gives the overrun.
     - Release 1.3's budget report (skew, wire, setup, used and slack of
       each bank's functional and collar read) and sign-off's bist slack at
       125 MHz.
   * - K2
     - Hold was repaired to exactly the +0.05 ns margin with routing after
       the repair, while setup got 30 ps for it, and the receive bus lost
       its delay cells.
     - high
     - The last stage repairs hold to +0.06 ns on sign-off's parasitics
       (specification 21.4).
     - Sign-off's hold in every mode and corner on release 1.3.
   * - K3
     - The via resistance explains 0.08 of the plan's 0.11 ns receive hold
       offset, the setup offset goes the other way, and the new extraction
       was not shown to equal sign-off's at the fast corner.
     - medium
     - OpenROAD's extraction of run R11's DEF equals sign-off's SPEF net for
       net, and sign-off scales it by 0.88 at the fast corner as the flow
       does. The rest of the 0.11 ns, read on the stage's database before
       its changes, is not traced.
     - The last stage's timing against sign-off's on release 1.3, in its
       run record.
   * - K4
     - The clock estimates read 0.09 ns earlier than sign-off's slow corner
       after the change, close to the insertion headroom.
     - medium
     - None to the estimates: the offset is sign-off's 1.12 capacitance
       factor and the tuning works on differences; within 1 ps of the
       nominal extraction on average.
     - Sign-off's insertion and skew and the project's clock check on
       release 1.3.
   * - K5
     - The status window 3.3 to 11.3 ns leaves the bench's sample no
       margin, and sign-off does not bound the earliest change at the slow
       corner that the bench's 4.0 ns needs.
     - medium
     - Specification 21.2 states which check bounds each end of each
       window; the runs with routed delays fail on any change outside it.
     - The BIST, planted-fault and reset runs with routed delays at both
       corners and grades.
   * - K6
     - A layout at a power goal of 151.50 mW would read about 1.04% of drop
       on VDD at 115 MHz, over the 1.032% bound, if drop follows power.
     - medium
     - The power goal is 150.20 mW, where release 1.2's drop scaled with
       power reaches the bound (specification 21.5).
     - The IR check at 115 MHz with the rail bounds, and sign-off's power.
   * - K7
     - The cost was scaled from release 1.2's trials, not from the trial's
       limiting path, and the goal arithmetic did not match its text.
     - medium
     - Specification 21.5 names the rule (estimate times 1.02) and says
       that the trial's path is not costed apart.
     - Release 1.3's cells, area and power against the goals, by stage,
       in its run record.
   * - K8
     - The output bus budget left out the 0.25 ns uncertainty, and the
       115 MHz grade lost release 1.2's port bounds.
     - low
     - The budget is 0.75 ns at 125 MHz and 1.445 ns at 115 MHz, and the
       115 MHz column keeps the bounds of section 20.6.
     - Sign-off's port slack at both grades and the windows report.
   * - J1
     - The planned bench test could not fail on release 1.4's RTL: in
       zero-delay RTL the asynchronous clear lands on the same edge as the
       reset, and the 15.8 ns change exists only with routed delays.
     - high
     - The must-fail case is release 1.4's reset run with routed delays
       without the reset window. Releases 1.3 and 1.4 keep the window and
       release 1.4.1 drops it. A cycle-exact bench test checks that the
       twelve pins clear at the frame outputs' edge. The run without the
       window fails on release 1.4 at the fast corner only, since the bench
       takes a change in the window of any of the last three edges, so the
       reset paths to the pins are also timed on the routed layout
       (specification 22.5).
     - The reset runs with routed delays of releases 1.4 (without the
       window, must fail) and 1.4.1 (must pass) at both corners and
       grades, the reset path check on both layouts, and ``reset_edge`` on
       both RTLs.
   * - J2
     - If release 1.4 missed a bound after three attempts, make signoff
       would sign off only unreleased layouts.
     - medium
     - On a miss, release 1.3's two-grade sign-off and own checks return to
       make signoff (specification 22.6).
     - The step list of the closing make signoff run.
   * - J3
     - An ECO on the routed database moves fill, neighbours and the clock
       trunk on Metal4 and Metal5, and metal fill is added to the GDS after
       the database, so the frozen check does not see the held masks.
     - medium
     - Every untouched net is held as special wiring, the touched nets are
       routed on Metal1 to Metal4 and spliced into release 1.4's DEF, fill
       is never removed, and the GDS of both releases is compared layer by
       layer (specification 22.4).
     - Sign-off's frozen check of release 1.4.1 with Via4 to TopMetal2
       held, and the GDS comparison with its planted faults.
   * - J4
     - In a new layout, spare flops kept from repair would stop the clock
       tree builder, and the scan stage would stop on a flop without a tree.
     - medium
     - Release 1.4 is not laid out anew: the groups go into release 1.3's
       routed fill space after every stage, so no tree or scan stage sees
       them (specification 22.2).
     - Release 1.4's spare stage log and sign-off's structure and
       constrained checks.
