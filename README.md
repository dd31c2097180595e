# Durgan-BDP bottom-detection processor

Durgan-BDP is a full chip in IHP SG13G2 that takes the beamformed samples of a
multibeam echosounder and returns one bottom detection for each of 256 beams
per ping. Release 1.3 runs at 125 MHz, and the same layout is signed off at
115 MHz as a second grade. The chip holds 14 SRAM macros (twelve history
banks and two tables) and about 46,000 placed standard cells at two detector
lanes, inside a 96-pad ring. The layout is routed and streamed to a GDS with
seal ring and fill. Release 1.4 adds spare-cell groups to the base layers,
release 1.4.1, the first metal-only ECO on it, makes the status pins clear
at a core reset on timed paths, release 1.4.2 puts the whole core ring
on TopMetal2, and release 1.4.3, a second metal-only ECO, ends the BIST
phase only once the detector lanes are idle, so that a BIST run stopped
early in detection no longer leaves a result for the next ping. All four
are signed off in development runs and wait for their release run.

![Routed layout of release 1.3 with its clock tree](doc/images/bdp_chip_1_3_map.png)

The map shows the routed layout of release 1.3 (run R13). The four pods of
three history banks (grey) stand around the central spine, the signal wiring
is blue, and the clock tree is orange with red buffers.

## Current release

Release 1.3 is the current release. It lays release 1.1's function out anew
at 125 MHz on the same die, pads and macro placement, and the same layout is
signed off at 125 MHz against the limits `bdp_chip_125` and at 115 MHz
against `bdp_chip`, so one mask set serves both grades. Releases 1.2, 1.1
(a functional ECO on release 1.0's routed database) and 1.0 stay signed off.

The figures come from run R13 ([run record R13](runs/r13_release_1_3.rst)),
which is `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit
2e2093f with an empty build folder on 2026-12-25, its check scripts at
commit 18a105d.
It rebuilt releases 1.0 and 1.2 to run R11's DEF digests and GDS, signed
off the release 1.1 ECO (`SIGNOFF PASS bdp_chip-eco: 30 passed`), and laid
release 1.3 out and signed it off at both grades
(`SIGNOFF PASS bdp_chip_125-r13: 29 passed`, `SIGNOFF PASS bdp_chip-r13: 29
passed`). Every step of the run passed, and `make signoff` ended with
exit status 0. The release runs on both of release 1.3's configurations
then passed with the record compared (`SIGNOFF PASS bdp_chip_125-r13: 30
passed` and `SIGNOFF PASS bdp_chip-r13: 30 passed`, 21 of 21 figures each).
Those runs judged the old fill and left the kit's extra rules out. Release
1.3's DEF rebuilds to run R13's digest, and its GDS now carries the fill
described below under "Fill and the kit's extra rules"; sign-off's DRC
alone, with the extra rules, passes on it (`bdp_chip_125-r13`, run R17),
and the release has not been signed off whole on the new GDS.

Each release's changes, the sign-off logs, the own checks, the IR maps and
the known weaknesses are given in the
[Durgan-BDP Release Notes](doc/release_notes.rst). The run records are in
`runs/`, with the [run table](runs/index.rst).

## Releases 1.4 to 1.4.3

Release 1.4 is release 1.3 with 109 groups of 17 spare cells in its fill
space (1,853 cells, 21,557 um2), every release 1.3 cell and wire in place.
Release 1.4.1 ties the reset pins of the twelve status, observation and
BIST registers to spare tie-high cells and puts four spare AND gates in
front of data inputs, so that the pins clear at the core edge after the
synchronized reset falls. It changes 32 nets on Metal1 to Metal4 and Via1
to Via3 and no cell. The figures come from run R14
([run record R14](runs/r14_releases_1_4_and_1_4_1.rst)), development runs
with the scripts of commit 6b5c1d4 (release 1.4's sign-off at commit
4f6b9be on the same DEF), not yet the release run.

| Figure | 1.4 at 125 MHz | 1.4 at 115 MHz | 1.4.1 at 125 MHz | 1.4.1 at 115 MHz |
|---|---|---|---|---|
| Sign-off | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed |
| Placed cells, cell area | 47,439, 878,663 um2 | same | 47,439, 878,663 um2 | same |
| Power, slow corner (run R15) | 130.18 mW | 120.08 mW | 130.18 mW | 120.08 mW |
| Setup, hold | +0.106, +0.063 ns | +0.806, +0.063 ns | +0.104, +0.062 ns | +0.804, +0.062 ns |
| Cells added, removed, moved, resized | -- | -- | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Rerouted nets (at most 40) | -- | -- | 32 | 32 |

Release 1.4.1's GDS differs from release 1.4's on Metal1 to Metal4 and
Via1 to Via3 alone, fill included. Both releases meet release 1.3's goals
and margins at both grades (specification 22.6). Their DEFs are unchanged
since, and their GDS now carries the fill of run R17 (below), on which
sign-off's DRC with the kit's extra rules was run alone.

Release 1.4.2 is release 1.4.1 with the east and west sides of both core
rings moved from TopMetal1 to TopMetal2, so the whole ring is TopMetal2 as
the requirements give (specification 15.3 and 23). Only supply wiring
changes: the DEF's components, signal nets and signal pins are release
1.4.1's byte for byte. The 133 followpin stacks that would come too close
to a bridge of the other net are taken out whole. The figures come from
run R17 ([run record R17](runs/r17_fill_and_ring_stacks.rst)), development
runs with the scripts of commit 702a8e9 (DEF MD5 `24375c94...`), not a
release run; the bracketed drop is release 1.4.1's (run R15).

| Figure | Bound (125 / 115) | 1.4.2 at 125 MHz | 1.4.2 at 115 MHz |
|---|---|---|---|
| Sign-off, with the kit's extra rules | PASS | PASS, 30 passed | PASS, 30 passed |
| Cells added, removed, moved, resized; rerouted nets | 0; 2 | 0, 0, 0, 0; 2 (VDD, VSS) | 0, 0, 0, 0; 2 (VDD, VSS) |
| Power, slow corner | -- / 150.20 mW | 130.18 mW | 120.08 mW |
| Setup, hold | +0.05 / +0.745, +0.05 ns | +0.104, +0.062 ns | +0.804, +0.062 ns |
| IR at 1.25 x virus power, VDD | 2% / 1.055% | 1.079% (1.4.1: 1.089%) | 0.995% (1.004%) |
| IR at 1.25 x virus power, VSS | 2% / 0.880% | 0.832% (0.870%) | 0.767% (0.803%) |

The routed target check holds each side of both rings to TopMetal2; it
fails on release 1.4.1's four TopMetal1 sides and passes on release 1.4.2.
Every own check of both grades passed on release 1.4.2 (49 steps at
125 MHz and 23 at 115 MHz, with the views), in run R17 as in run R15.
The pictures show a window of the west side on TopMetal1 (white), TopVia2
and TopMetal2 (orange), release 1.4.1 left and 1.4.2 right
(`make ring-pictures`).

![West side of the core ring, release 1.4.1](doc/images/ring_1_4_1.png) ![West side of the core ring, release 1.4.2](doc/images/ring_1_4_2.png)

The IR maps of releases 1.4.1 and 1.4.2 at 125 MHz, before and after the
change, are in sections 2.5 and 2.6 of the release notes.

Release 1.4.3 is release 1.4.2 with the BIST phase ended only when no lane
is active, that is, holds an offered descriptor, a beam in its pipeline,
the end of a beam, a solve or a result (specification 12 and 24). The
fault that this mends is described in section 2.7 of the release notes.
Four spare gates (an OR2 and a
NAND2 at the lanes, a NOR2 and an AND2 at the sequencer) make the new phase
end from release 1.4.2's nets. 13 nets change on Metal1 to Metal4 and no
cell. The bench run `+test=bist_stop` fails on release 1.4.2's RTL and
passes on release 1.4.3's ([run record R16](runs/r16_release_1_4_3.rst)).
The figures come from run R17, development runs with the scripts of commit
702a8e9 on release 1.4.2's DEF of that run (DEF MD5 `8b8676a6...`), not a
release run; the bracketed figures are release 1.4.2's.

| Figure | Bound (125 / 115) | 1.4.3 at 125 MHz | 1.4.3 at 115 MHz |
|---|---|---|---|
| Sign-off, with the kit's extra rules | PASS | PASS, 30 passed | PASS, 30 passed |
| Cells added, removed, moved, resized; rerouted nets | 0; 13 | 0, 0, 0, 0; 13 | 0, 0, 0, 0; 13 |
| Power, slow corner | -- / 150.20 mW | 130.18 mW | 120.09 mW |
| Setup, hold | +0.05 / +0.745, +0.05 ns | +0.099, +0.060 ns | +0.799, +0.060 ns |
| IR at 1.25 x virus power, VDD | 2% / 1.055% | 1.079% (1.4.2: 1.079%) | 0.995% (0.995%) |
| IR at 1.25 x virus power, VSS | 2% / 0.880% | 0.832% (0.832%) | 0.767% (0.767%) |
| Ping start after a BIST run stopped in detection, worst | 110 core cycles after the rise | 103.11 cycles | 103.14 cycles |

The last row comes from `make probe-bist-stop` on release 1.4.3's RTL at
both periods (run R16; specification 12 gives every limit after a stopped
run). Drop is release 1.4.2's. Every own check of both grades passed on
release 1.4.3 (51 steps at 125 MHz and 23 at 115 MHz, with the views), and
its GDS differs from release 1.4.2's on Metal1 to Metal4 and Via1 to Via3
alone.
The ECO's nets are drawn in section 2.7 of the release notes. CI judges
release 1.4.3's sources. Every script of the earlier ECOs stays in use,
since each release is built on the one before it.

### Fill and the kit's extra rules

Every sign-off configuration runs the kit's extra rules (its maximal
deck), which hold the fill rules and the least metal areas
(`extra_rules = true`; sign-off leaves them out by default for a design of
over 10,000 cells). Every GDS carries Activ and GatPoly fill on one
4.6 x 5.4 um lattice, each GatPoly bar 0.3 um clear of the Activ squares,
so no GatPoly fill crosses Activ fill (rule GFil.j). Activ covers 36.38% of
the die (at least 35%) and GatPoly 16.60% (at least 15%). Release 1.4.2's
ring stage leaves no bare Via4 pad under the least Metal5 area (M5.d).
With the extra rules, DRC finds no marker on releases 1.4.2 and 1.4.3 at
both grades (run R17), and sign-off's DRC alone finds none on the new GDS
of releases 1.3, 1.4 and 1.4.1. The pictures show the fill at the die's
south-west corner (Activ fill green, GatPoly fill red), left as
streamed with the fill of commit 3cd33d8 and right as it is now
(`make fill-picture`).

![Front-end fill of the old GDS](doc/images/fill_1_4_old.png) ![Front-end fill on one lattice](doc/images/fill_1_4.png)

## Targets

The table gives release 1.3's targets at both grades (Durgan-BDP
Bottom-Detection Processor, sections 21.5 and 21.6) with the figures of run
R13, and its power and drop of run R15. Every target applies at the slow
corner (1.08 V, 125 C): power and the static drop are taken there, and the
drop is a share of the 1.08 V supply, so 2% is 21.6 mV. Slack is
sign-off's, one corner at a time. The output windows, the clock insertion
and the IR at 1.25 times the virus power are the project's own checks.

| Target | 125 MHz bound | 125 MHz | 115 MHz bound | 115 MHz |
|---|---|---|---|---|
| Placed cells | 49,000 | 45,586 | 49,000 | 45,586 |
| Cell area | 903,100 um2 | 857,106 um2 | 903,100 um2 | 857,106 um2 |
| Power, virus detection phase, slow | recorded | 130.17 mW | 150.20 mW | 120.08 mW |
| Setup, func and bist, slow | +0.05 ns | +0.108 ns | +0.745 ns | +0.808 ns |
| Hold, every mode and corner | +0.05 ns | +0.062 ns | +0.05 ns | +0.062 ns |
| Output bus setup and hold | 0 and 0 ns | +0.469, +7.039 ns | 1.159 and 7.733 ns | +1.164, +7.734 ns |
| Status pins setup and hold | 0 and 0 ns | +0.107, +0.181 ns | 0.487 and 0.086 ns | +0.807, +0.176 ns |
| Receive bus hold, slow | +0.05 ns | +0.073 ns | -0.036 ns | +0.073 ns |
| Ring output hold, slow | 0 ns | +5.189 ns | 5.056 ns | +5.189 ns |
| Core clock insertion, slow | 2.9 ns | 2.369 to 2.740 ns | 2.9 ns | 2.369 to 2.740 ns |
| Core clock skew, slow, func | 0.40 ns | 0.372 ns | 0.40 ns | 0.372 ns |
| IR at 1.25 x virus power, share of 1.08 V | 2% per rail | 1.089%, 0.870% | VDD 1.055%, VSS 0.880% | 1.003%, 0.802% |

## Building and sign-off

The sign-off is the machine's `signoff` command, a tool that the project
needs beside the tools listed in the README of `tools/`,
[bdp_chip build tools](tools/README.rst) (section 9 gives their versions and
section 2 the tool that runs each step), KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`.

The main targets of the Makefile are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (run by `.ci/run`): release 1.0's lock, design and synthesis, the bench, mutant, coverage and activity checks of release 1.4.3's patched sources under its 125 MHz configuration, the GDS comparison's planted faults on a small layout, and release 1.3's synthesis, placement at 8.0 ns, equivalence, early sign-off and target check |
| `make signoff` | from a clean checkout, release 1.0's layout, then the rebuild of releases 1.0, 1.1 and 1.2 to their DEF digests and GDS beside release 1.3's rebuild to its digest and GDS, followed by releases 1.4, 1.4.1, 1.4.2 and 1.4.3, each laid out and signed off at both grades with its own checks and views (`make r14-signoff-grades` to `make r143-signoff-grades`) |
| `make signoff-earlier` | the whole sign-off, own checks and views of releases 1.0 and 1.2, then of the release 1.1 ECO and of release 1.3 at both grades |
| `make r14-TARGET` to `make r143-TARGET` | a target for release 1.4, 1.4.1, 1.4.2 or 1.4.3 (`make RELEASE=1.4 TARGET` and so on) into `build/r14` to `build/r143`, after the layouts of the releases before it |
| `make r13-TARGET` | a target for release 1.3 (`make RELEASE=1.3 TARGET`) into `build/r13`; `GRADE=115` selects the 115 MHz configuration and check folders, such as `make RELEASE=1.3 GRADE=115 check-ir` |
| `make r12-TARGET` | a target for release 1.2 (`make RELEASE=1.2 TARGET`) into `build/r12` |
| `make eco-src`, `make eco-layout`, `make eco-gds` | the release 1.1 ECO's patches (`eco/*.patch`) applied to a copy of `rtl/`, `tb/` and `tests/` in `build/eco/src`, its ECO stage into `build/eco/flow`, and its GDS |
| `make eco gds` | release 1.0's layout to the last stage's routed database and the GDS |
| `make views` | the hand-off views of the closed layout into `build/flow/views`, SDF per corner among them |
| `make report-cells`, `make report-power` | the added cells by stage, kind and rule, and sign-off's power by group |
| `make report-paths`, `make report-windows` | budgeted paths, and output windows on sign-off's SPEF |
| `make probe-bist-stop` | the BIST phase end and the earliest ping start after BIST runs stopped at each cycle of a ping, on release 1.4.3's RTL, against the limits of specification 12 (about eight minutes at four jobs) |
| `make ring-pictures` | the west side of the core ring in the GDS of releases 1.4.1 and 1.4.2 (`doc/images/ring_*.png`) |

The whole sign-off runs in all four modes (func, bist, shift, capture) at
the slow, typical and fast corners, then the project's own checks, each also
on a planted fault that it must catch. The routed DEFs of releases 1.0, 1.1
and 1.2 must have run R11's digests, and release 1.3's that of run R13.

`make ci` passed on a clean clone of commit 0a70898 with an empty home
folder in 22 minutes, on commit 1618b4a in 28 minutes beside the sign-offs
of run R17, and before on commit 79b8fa7 in 29 minutes. In CI at 79b8fa7
the bench passed 17 of 17 items at 125 MHz with release 1.4.3's sources,
the new run `+test=bist_stop` among them, coverage reached 99.9% of lines
and 99.5% of branches, the GDS comparison caught its 9 planted faults and
passed the allowed change on a small layout, and release 1.3's placed
netlist is equivalent to its synthesis with scan_en and test_mode held at
0. On an idle machine CI took 21 minutes at commit f1e19ee.

## Open items

Nothing of specifications 21 to 24 stays listed, and the pending list is
empty. Releases 1.4 to 1.4.3 wait for their release run (`make signoff`
once from a fresh clone of one commit, then `signoff run --release` on
their eight configurations); `make signoff` as a whole has not run since
the ring and drop changes. These items stay open:

- The chip bench's observation checks do not allow for a BIST run stopped
  early: in group 1 it bounds BIST active after `bist_en` falls by 8
  cycles, where such a run stays active about 10, and in group 0 it flags
  lane busy outside the detection interval, where the lanes finish their
  beams after a stop in detection. The run `+test=bist_stop` therefore uses
  observation group 3.
- `+test=bist_stop` aims its stop at the middle of a beam by the present
  lane, solve and FIFO timing, and group 3's pins cannot show that the
  lanes were busy; with other timing it could pass a faulty RTL. It runs a
  BIST at power-up first, since the four-state simulator reads history
  words that were never written as unknown even at weight 0.
- The unit bench of the ping sequencer raises BIST only in collection, so
  it never holds the BIST phase for an active lane.
- Releases 1.3, 1.4 and 1.4.1 keep their DEF digests, and their GDS with
  the new fill was judged by sign-off's DRC alone with the extra rules
  (run R17), not by a whole sign-off. The GDS of releases 1.0 to 1.2 was
  not made again with the new fill nor judged with the extra rules.
- With the extra rules sign-off's DRC takes about an hour on each grade, and
  two grades' sign-offs side by side hold about 44 GB of the machine's
  47 GB; with other runs beside them the kernel stopped a sign-off and a
  views session for want of memory in run R17.
- Release 1.4.3's setup and hold (+0.099 and +0.060 ns at 125 MHz) are 5
  and 2 ps below release 1.4.2's, on the same paths, which hold no touched
  net.
- The two grades' sign-offs of releases 1.4.1 and 1.4.2 start side by side
  without their netlist made first, so on a build where it is out of date
  both synthesize it into one folder at once; release 1.4.3 makes it first.

- Releases 1.0 to 1.4.1 keep the east and west sides of the core ring on
  TopMetal1; only release 1.4.2 has the whole ring on TopMetal2.
- In release 1.4.2, 133 followpin stacks near a bridge of the other net
  are taken out whole, so those followpins take their supply from the grid
  inside the core, and 77 empty 10 um rail pieces by the west turned banks
  were taken out with them (specification 23.1).
- The power goals (150.20 mW at 115 MHz, and release 1.2's) were derived
  from power at the typical corner and are kept; at the slow corner, where
  sign-off now takes power, they bind less (specification 21.5).
- Releases 1.0 to 1.4.1 were analysed again at the slow corner for power
  and drop alone (`--only power,ir`, run R15), not signed off whole on the
  new basis.

- Ten registers, in lane 1's divider at the gap between the east pods, lie
  150 to 185 um from a spare group, since routed Metal2 over the fill there
  leaves no place for a compact group (specification 22.1).
- The reset run with routed delays and without the reset window passes on
  release 1.4 at the slow corner, because the bench takes a change in the
  window of any of the last three core edges; it fails at the fast corner,
  and the reset paths to the pins are timed on the layout as well
  (specification 22.5). Release 1.3's slow reset run at 125 MHz ran
  without its reset window (run record R14, section 4).
- A dead branch of a reset net in release 1.4.1 stays on the layout from
  its junction to a held Metal5 hop (`tree_1_0_1_32_net`), since Via4 and
  up are held; it ends open on Metal4.

- The output bus at 115 MHz meets release 1.2's bounds by 5 ps of setup
  (+1.164 against 1.159 ns) and 1 ps of hold (+7.734 against 7.733 ns).
  Hold everywhere is +0.062 ns against +0.05 ns.
- The core clock's skew is 0.372 ns in func and bist. In shift and capture,
  where the receive and ring domains join the test clock, it is 0.404 ns,
  over 0.40 ns if that bound is read for the test modes as well (the
  specification's limit is 0.6 ns).
- Bank 9's read into the BIST collar uses 0.769 ns of its 0.76 ns budget
  and meets setup at +0.172 ns, since the macro's clock-to-output at its
  load is under the budget's 6.99 ns (specification 21.2).
- With estimates that match the extraction, the clock tuning brought the
  latest sink only 0.024 ns earlier (1,074 sinks had no single move).
- Of the 0.11 ns offset of release 1.2's receive bus hold, 0.08 ns is traced
  to the via resistance; the rest, read before the last stage's changes, is
  not.
- In the first clean run (commit 18c2d27) fifteen steps of the 115 MHz grade
  stopped on a make setting and the cell count on a message that it did not
  read; both were mended (2e2093f, 18a105d) and the steps passed on that
  run's build before run R13.
- The functional mask nets are tested by neither BIST nor scan (review E2).
  Four mutants survive with the activity bench; at a release the design's
  own bench counts.
- The chip bench runs on fault-free macro models; the BIST unit bench and
  the planted mask faults catch a mutant of the masked half's inversion.
- An `out_clk` phase is short of a core period by up to 0.374 ns at
  125 MHz and 0.373 ns at 115 MHz, within the bench's 0.5 ns allowance.
- At a core reset the status, observation and BIST pins of releases 1.0 to
  1.4 clear 13.6 to 16.8 ns after the edge (release 1.4, slow corner, 125
  MHz), beyond their settle time, on a path that sign-off does not time.
  Release 1.4.1 clears them at the next core edge on timed paths.
- In the runs with routed delays the SRAMs are timed by the simulator's
  macro shells, and the wire delays lack sign-off's 1.12 and 0.88 scaling.
- The routed repair of `final` reads the router's own extraction, which
  read core setup about 0.10 ns below sign-off on release 1.2's layout;
  only the last stage reads sign-off's.
- The router's own antenna check under-counts nets into the macros'
  address pins, so the layout depends on the OpenROAD count.
- The runs with delays sample the status pins 0.35 ns inside the slow
  window's ends at 125 MHz. The "in reset" timing class was traced in a
  waveform for the first reset only.
- The ECO's 2,259 inputs judged unchanged by random simulation are proved by
  the equivalence check; its wire length was not broken down by net, and the
  placed-design target check does not run on the ECO.
- The twelve bench runs took 101 s in all in CI on a loaded machine against
  the 40 s asked for, and CI took 21 to 32 minutes there.
- The receive FIFO's flush after a core reset can take up to 80 receive
  clock cycles, as specified.
- The sign-offs of runs R11 and R13 (releases 1.0 to 1.3) left the kit's
  extra rules out, as sign-off does by default for a design of over 10,000
  cells, and judged the old fill. DRC counts none of the 1,140 markers
  inside the kit's pad cells, where a bond pad meets its I/O cell. Dynamic
  drop, power at the typical and fast corners, simultaneous switching and
  ESD were not checked (Durgan-BDP Integration Notes, section 8).

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, integration notes, review table, release notes, pictures |
| `rtl/` | RTL, one module per file (release 1.0, frozen) |
| `eco/` | patches of the RTL, bench and unit tests of releases 1.1, 1.4.1 and 1.4.3, and release 1.1's design file |
| `release_1_2/` | release 1.2's constraints, settings, make include and its own copies of four stage scripts |
| `release_1_3/` | release 1.3's constraints of both grades, settings, design file, make includes and stage scripts |
| `release_1_4/` to `release_1_4_3/` | releases 1.4 to 1.4.3: the spare stage, the held-wire routing and splice, the ECO stages, the ring stage, their sources, settings, checks and make includes |
| `tb/`, `tests/` | chip testbench, checkers and reference model, unit benches, own checks and their planted faults, the BIST stop probe (`tests/probe`) |
| `constraints/`, `flow/` | one constraint file per mode, layout scripts by stage and their settings |
| `scripts/` | GDS merge and fill, IR map, power by group, via stacks, macro-wire report, maps |
| `tools/` | synthesis script, tool commands and hooks, own-check recipes, and their README |
| `signoff/`, `runs/` | sign-off configurations and locked limits, run table and run records |
