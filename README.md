# Durgan-BDP bottom-detection processor

Durgan-BDP is a full chip in IHP SG13G2 that takes the beamformed samples of a
multibeam echosounder and returns one bottom detection for each of 256 beams
per ping. It runs at 115 MHz, holds 14 SRAM macros (twelve history banks and
two tables) and about 48,000 placed standard cells at two detector lanes,
inside a 96-pad ring. The layout is routed and streamed to a GDS with seal
ring and fill.

![Routed layout of release 1.2 with its clock tree](doc/images/bdp_chip_1_2_map.png)

The map shows the routed layout of release 1.2 (run R11). The four pods of
three history banks (grey) stand around the central spine, the signal wiring
is blue, and the clock tree is orange with red buffers.

## Current release

Release 1.2 is the current release. It lays release 1.1's function out anew
on the same die, pads and macro placement to recover cells, area and power,
meets its cell, area and power goals and holds every margin of release 1.1.
Release 1.1, a functional ECO on release 1.0's routed database, and release
1.0 stay signed off. Each release's changes, the sign-off logs, the own
checks, the IR maps and the known weaknesses are given in the
[Durgan-BDP Release Notes](doc/release_notes.rst).

The figures come from run R11 (run record R11), which is `make signoff
SIGNOFF_FLAGS=--record` on a fresh clone of commit 9e9283f with an empty build
folder. It rebuilt releases 1.0 and 1.1 byte for byte, and all three releases
passed the whole sign-off (`SIGNOFF PASS bdp_chip-r12: 29 passed` for release
1.2). The release run on release 1.2's configuration then passed with the
record compared (`SIGNOFF PASS bdp_chip-r12: 30 passed; not applicable:
frozen, rebuilt, levels, faults`, 21 of 21 figures of the record).

## Release 1.3

Release 1.3, the 125 MHz grade of release 1.1's function (specification
section 21), is being laid out and is not yet signed off. Its first layout
(run R12, attempt A, commit 9230ab6, development build) passes sign-off's
slack, electrical, power and IR checks at both grades: setup +0.108 ns and
hold +0.056 ns at 125 MHz, 45,583 placed cells, 856,863 um2 and 147.21 mW
at 115 MHz. The [run record R12](runs/r12_release_1_3_analysis.rst) gives
the analysis at 8.0 ns and the trials.

## Targets

The table gives release 1.2's targets (Durgan-BDP Bottom-Detection
Processor, sections 20.5 and 20.6) with the figures of run R11, which meet
every bound. Slack is sign-off's, one corner at a time.

| Target | Bound | 115 MHz (release 1.2, R11) |
|---|---|---|
| Placed cells | 46,690 | 46,509 |
| Cell area | 878,352 um2 | 862,598 um2 |
| Power, virus detection phase | 150.11 mW | 147.88 mW |
| Setup, func and bist, slow | +0.50 ns | +0.521 ns |
| Hold, every mode and corner | +0.05 ns | +0.060 ns (fast) |
| Output bus setup and hold | 1.159 and 7.733 ns | +1.443, +7.776 ns |
| Status pins setup and hold | 0.487 and 0.086 ns | +0.757, +0.172 ns |
| Receive bus hold, slow | -0.036 ns | +0.145 ns |
| Ring output hold, slow | 5.056 ns | +5.21 ns |
| Core clock insertion, slow | 2.9 ns | 2.526 to 2.864 ns |
| Core clock skew, slow | 0.40 ns | 0.337 ns |
| IR at 1.25 x virus power | VDD 1.032%, VSS 0.863% | 1.016%, 0.834% |
| IR at virus power, sign-off | VDD 0.826% | 0.813% |

## Building and sign-off

The sign-off is the machine's `signoff` command, a tool that the project
needs beside the tools listed in the README of `tools/`,
[bdp_chip build tools](tools/README.rst) (section 9 gives their versions and
section 2 the tool that runs each step), KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`.

The main targets of the Makefile are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (run by `.ci/run`): release 1.0's lock, design and synthesis, the bench, mutant, coverage and activity checks of the patched sources that releases 1.1 to 1.3 share under release 1.3's 125 MHz configuration, and release 1.3's synthesis, placement at 8.0 ns, equivalence, early sign-off and target check |
| `make signoff` | from a clean checkout, release 1.0's layout, then side by side the rebuild of releases 1.0 and 1.2 to their DEF digests and GDS, the whole sign-off, own checks and views of the release 1.1 ECO, and release 1.3's layout with its sign-off at both grades (`make r13-signoff-grades`) |
| `make signoff-earlier` | the whole sign-off, own checks and views of releases 1.0 and 1.2 (`make signoff-release`, `make r12-signoff-release`) |
| `make r13-TARGET` | a target for release 1.3 (`make RELEASE=1.3 TARGET`) into `build/r13`; `GRADE=115` selects the 115 MHz configuration and check folders, such as `make RELEASE=1.3 GRADE=115 check-ir` |
| `make r12-TARGET` | a target for release 1.2 (`make RELEASE=1.2 TARGET`) into `build/r12`, such as `r12-place`, `r12-eco`, `r12-gds`, `r12-views`, `r12-bench` or `r12-check-clock` |
| `make eco-src`, `make eco-synth`, `make eco-layout` | the release 1.1 ECO's patches (`eco/*.patch`) applied to a copy of `rtl/`, `tb/` and `tests/` in `build/eco/src`, its synthesis in `build/eco/synth`, and the ECO stage into `build/eco/flow` |
| `make eco-gds`, `make eco-views`, `make eco-bench` | the ECO's GDS, hand-off views, and lock, design, bench and mutants |
| `make eco-equiv`, `make eco-removed` | the ECO's routed netlist proved against its synthesis, and its removed release cells against the patch |
| `make eco-step-STEP` | one step of the ECO's sign-off list alone, such as `make eco-step-check-clock` |
| `make eco gds` | release 1.0's layout to the last stage's routed database and the GDS |
| `make views` | the hand-off views of the closed layout into `build/flow/views`, SDF per corner among them |
| `make virus` | the power-virus bench alone, which prints its `FIGURE` lines |
| `make report-cells`, `make report-power` | the added cells by inserting stage, kind and rule (`tools/cell_origin.py`), and sign-off's power by group (`scripts/power_groups.py`) |
| `make maps`, `make cell-kinds` | layout maps, and the cells that the layout adds |
| `make report-paths`, `make report-windows` | budgeted paths, and output windows on sign-off's SPEF |

The whole sign-off runs in all four modes (func, bist, shift, capture) at
the slow, typical and fast corners, then the project's own checks, each also
on a planted fault that it must catch. The routed DEFs of releases 1.0, 1.1
and 1.2 must have run R11's digests.

`make ci` passed on a clean clone of commit 6570ceb in 14 minutes on an idle
machine and on commit 9e9283f in 17 minutes. In CI the bench passed 15 of
15 items, coverage reached 99.9% of lines and 99.5% of branches, and release
1.2's placed netlist is equivalent to its synthesis with scan_en and
test_mode held at 0. The later commits change the documents only.

## Open items

Nothing of specification 20 stays listed, and the pending list is empty.
These items stay open:

- In run R11 the cell count of release 1.2 (`make report-cells`) stopped on
  two messages of the last stage that it did not read, so `make signoff`
  ended with exit status 2 on that step. Commit 982e47a reads them, and the
  count then ran on the run's build.
- Release 1.2's setup slack is +0.521 ns against the bound of +0.50 ns, and
  its output bus hold +7.776 ns against 7.733 ns. The last stage repairs setup
  to the bound on its own reading, which sign-off read 24 ps higher (+0.521
  against +0.497 ns).
- Release 1.2's clock tuning times the tree on the placement's parasitics,
  which read the latest sinks 0.2 to 0.3 ns later than sign-off. It left 672
  sinks that no single change brought earlier, and the layout holds 966 hold
  buffers against release 1.1's 830.
- The delay cells ahead of three receive bus ends rest on a measured 0.11 ns
  offset between the last stage and sign-off, not on a model of it.
- The 326 tie cells of release 1.2 stay, since the router's tie command
  merged none.
- Global routing leaves five congested gcells in release 1.2, the most that
  the flow accepts, and one in releases 1.0 and 1.1. The detailed router
  routes them clean.
- The functional mask nets are tested by neither BIST nor scan (review E2).
  Review findings D3, D4 and D5 on the frozen RTL of release 1.0 are closed
  in release 1.1.
- Four mutants survive with the activity bench. At a release the activity
  bench does not count, so release 1.0 passed with seven survivors.
- The chip bench runs on fault-free macro models, so a mutant of the masked
  half's inversion would survive it. The BIST unit bench and the planted
  mask faults catch such a change.
- An `out_clk` phase is short of a core period by 0.45 ns slow and 0.43 ns
  fast, and the bench's phase assertion allows 0.5 ns.
- At a core reset the status, observation and BIST pins clear up to 15.8 ns
  after the edge, beyond their 12 ns. This is release 1.0's behaviour and is
  not timed.
- The BIST runs with routed delays pass the bench's output windows with
  about 1 ns of margin. At the fast corner the status pins change 39 ps
  before the bench samples them, and the bench reads `bist_fail` about 0.2 ns
  before it reaches its pin with the slow delays.
- In the BIST runs with delays the SRAMs are timed by the simulator's macro
  shells, and the wire delays lack sign-off's 1.12 and 0.88 scaling.
- The routed repair of `final` reads the nominal extraction. The 67 ps gap
  to sign-off on `status[1]` was not traced further.
- The router's own antenna check under-counts nets into the macros' address
  pins, so the layout depends on the OpenROAD count.
- The ECO's 2,259 inputs judged unchanged by random simulation are proved by
  the equivalence check. Its wire length, 275 mm above release 1.0's, was
  not broken down by net. The placed-design target check does not run on
  the ECO, whose routed DEF holds fill cells in the keep-outs.
- The "in reset" timing class was traced in a waveform for the first reset
  only.
- The ten bench runs take up to 43 s under load against the 40 s asked for.
- The receive FIFO's flush after a core reset can take up to 80 receive
  clock cycles, as specified.
- DRC left out the kit's extra rules, as it does for a design of over
  10,000 cells, and the 1,140 markers inside the kit's pad cells. Dynamic
  drop, corner power, simultaneous switching and ESD were not checked
  (Durgan-BDP Integration Notes, section 8).

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, integration notes, review table, release notes, pictures |
| `rtl/` | RTL, one module per file (release 1.0, frozen) |
| `eco/` | release 1.1: patches of the RTL, bench and unit tests, and the ECO's design file |
| `release_1_2/` | release 1.2's constraints, settings, make include and its own copies of four stage scripts |
| `release_1_3/` | release 1.3's constraints of both grades, settings, design file, make include and stage scripts |
| `tb/`, `tests/` | chip testbench, checkers and reference model, unit benches, own checks and their planted faults |
| `constraints/`, `flow/` | one constraint file per mode, layout scripts by stage and their settings |
| `scripts/` | GDS merge and fill, IR map, power by group, via stacks, macro-wire report, maps |
| `tools/` | synthesis script, tool commands and hooks, own-check recipes, and their README |
| `signoff/`, `runs/` | sign-off configurations and locked limits, run table and run records |
