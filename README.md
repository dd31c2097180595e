# Durgan-BDP bottom-detection processor

Durgan-BDP is a full chip in IHP SG13G2 that takes the beamformed samples of a
multibeam echosounder and returns one bottom detection for each of 256 beams
per ping. It runs at 115 MHz, holds 14 SRAM macros (twelve history banks and
two tables) and 47,682 placed standard cells at two detector lanes, inside a
96-pad ring. The layout is routed and streamed to a GDS with seal ring and
fill, and the whole sign-off passes on it from a clean checkout
(`SIGNOFF PASS`, run R07, commit 2d283cd, which rebuilt the layout of R06
byte for byte). Nothing stands on the pending list.

![Routed layout with its clock tree](doc/images/bdp_chip_map.png)

The map shows the routed layout of runs R06 and R07: the four pods of three history
banks (grey) around the central spine, the window table in the north band
and the detection buffer in the south band, the cells (faint), the signal
wiring (blue), the clock nets (orange) and the clock buffers (red). The
clock trunk runs from the core clock pad at the north-east corner along the
north band and down the spine. The map is drawn by `scripts/layout_map.py`
(`make maps`); `doc/images/bdp_chip_clock.png` shows the clock tree alone
and `doc/images/bdp_chip_routed.png` the layout as the layout tool draws it.

## Status

Run R07 (run record R07) is `make signoff SIGNOFF_FLAGS=--record` on a fresh
clone of commit 2d283cd with an empty build folder, 8 threads. Its verdict
was `SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`, every own check passed in the same run, and the
release run passed on its build (`SIGNOFF PASS bdp_chip: 30 passed`). Since R06 the layout scripts
call the router's own commands and options only through the hook in
`tools/`, the clock check lists the slew at every tree pin, and the memory
BIST also runs on the final netlist with the routed delays of the slow and
fast corners. Every stage's DEF and every sign-off figure of R07 equals
R06's, so the figures below hold for both runs.

Run R06 (run record R06), the same command on commit 50b9088, gave the same
verdict and is release 1.0 (section below).

Closed in R06: the hold miss of `status[1]`, the two antenna ratios and the
two read words on bank corners that R05 left. A last layout stage, `eco`
(`flow/eco.tcl`), reads the routed design as sign-off does (capacitance
scaled by 1.12 and 0.88 at the slow and fast corners, board-side pad nets
unextracted), repairs hold there, puts a diode at each pin that OpenROAD's
antenna count of the routed DEF names, and routes the read words that lay
on a macro again with Metal5 closed there.

## RTL freeze

The RTL is frozen at commit a18422f. From then on coverage runs in CI, and an
RTL change needs a reason from a report, a review or a failing test. The
outline that the 52% starting utilization gave is fixed with it (a goal of
the locked limits holds the die area):

| Outline | Size |
|---|---|
| Die | 2,982 x 2,982 um (8,892,324 um2) |
| Core | 2,262.24 x 2,260.44 um (5,113,658 um2) |
| Utilization at the floorplan | 51.8% (cells and macros over the core) |

One change came after the freeze. The memory BIST ran March C- with solid
backgrounds only, which write every bit of a word alike and so cannot find a
short or coupling between neighbouring bit lines. A bridge planted between
two bits of one bank passed the BIST in the unit testbench and on the
netlist. A second March C- pass with a checkerboard background (commits
b6a3f40 and b42b5ff, specification 12) finds it, and a BIST run grows from
5,120 to 10,240 operation cycles.

## Targets against results

The table gives each target of the specification against its figure in run
R07 (commit 2d283cd), which equals R06's (commit 50b9088). Slack is the sign-off command's, at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns of setup uncertainty, and hold
at the fast corner (1.32 V, -40 C), one corner at a time on extracted
parasitics.

| Target | Limit | Result | State |
|---|---|---|---|
| Placed cells | about 32,000 | 47,682 standard cells (37,232 at synthesis by sign-off's count); the plan's corrected size is about 47,000 | as planned |
| Detection time at 4-lane scale | 4,100 cycles | 3,103 (6,206 cycles at 2 lanes, bench) | met |
| Setup, every mode | 0 ns, TNS 0 | func and bist +0.553 ns slow, +1.104 typical, +1.193 fast; shift and capture +16.926 | met |
| Hold, inside the core | 0 ns | +0.065 ns slow, +0.075 ns fast, every mode | met |
| Output bus to the forwarded clock | 7.0 ns, hold 0 | setup +0.908 ns slow; hold +8.034 ns fast (`make report-windows`) | met |
| Status pins | 12 ns settle, 3.3 ns hold | setup +0.687 ns slow; hold +0.142 ns fast (`make report-windows`) | met |
| Core clock insertion from the pad | 3.5 ns | 2.413 to 2.740 ns slow, 1.034 to 1.205 ns fast, every mode (R04: 2.538 to 2.967 and 1.166 to 1.370) | met |
| Core clock skew | 0.6 ns | 0.327 ns slow, 0.171 ns fast (R04: 0.430 and 0.204); largest slew at a tree pin 0.322 and 0.160 ns, at a sink 0.116 and 0.047 ns | met |
| Slew, capacitance, fanout | Liberty limits | 37 of 37 items passed | met |
| Static IR drop at 1.25 x virus power | 2% per rail | VDD 1.027%, VSS 0.854% | met |
| Power over the virus detection phase | -- | 150.0 mW at the typical corner, 95.0 mW of it in the macros (their typical view) | recorded |
| DRC with density, LVS | clean | DRC 3 of 3 items with density, LVS 25 of 25 | met |
| Antennas | ratio 200 | 1 of 1 items passed | met |
| Read buses over macros (R1) | none | no read word over a macro; 52 control and clock nets cross flat banks and tables | met |
| History read capture | within 50 um | at most 43.3 um from every `A_DOUT` pin | met |
| Lane accumulate loop | below 4 ns | +2.844 ns of slack in the 8.695 ns cycle (routed, slow, `make report-paths`) | met in the cycle |

## Sign-off

`make signoff` rebuilds the layout from a clean checkout to the GDS, runs the
whole sign-off command (`signoff run signoff/bdp_chip.toml`) in all four modes
(func, bist, shift, capture) at the slow, typical and fast corners, then the
project's own checks, each also on a planted fault that it must catch, and
builds the hand-off views. The design is one flat level, so flat timing
across a hierarchy does not apply.

The layout's stages run from `setup` to `final` (routed repair and fill) and
end in `eco`, which reads the routed design as sign-off reads it and makes
the last changes (run record R06, section 1). In R06 it added 7
hold buffers and 2 antenna diodes, routed the two antenna nets and the eight
nets round the two keep-outs again, and the router left no marker.

The pending list is empty: R06 ended with `SIGNOFF PASS`, so `signoff/pending`
was removed. Excerpt of the log of R07:

```text
PASS  antenna      1 of 1 items passed
PASS  electrical   37 of 37 items passed
PASS  slack        78 of 78 items passed
PASS  ir           2 of 2 items passed
PASS  lvs          25 of 25 items passed
PASS  drc          3 of 3 items passed
figures: ... power_mw=149.99 period_ns=8.695 setup_slack_ns=0.55266 hold_slack_ns=0.065159 ...
SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

The project's own checks ran after the sign-off in the same `make signoff`,
and all passed.

| Own check | Target | R07 result |
|---|---|---|
| Clock insertion and skew from the pad (`check-clock`) | 3.5 ns, 0.6 ns | met at both corners in all four modes; tree slew at most 0.322 ns slow, 0.160 ns fast; fails on delayed leaf buffers |
| IR map at 1.25 x virus power (`check-ir`) | 2% per rail | VDD 1.027%, VSS 0.854%; a 30 mV droop is found |
| Memory BIST on the final netlist (`check-bist-netlist`) | BIST passes | passes, 10,251 cycles, without cell delays; a stuck bit and a bridge of two bits are found |
| Memory BIST with routed delays (`check-bist-sdf-slow`, `-fast`) | BIST passes, every SDF entry applied, no real timing violation | passes at both corners (10,253 and 10,252 cycles); 46,598 of 46,598 cells annotated; 0 real violations; stuck bit, bridge and a raised hold limit are found |
| Frame output phase (`check-output-phase`) | outputs change as out_clk falls | 0 wrong changes; a framer on the wrong phase is found |
| Clock-gate and read activity (`check-activity`) | no gate or read while idle | 0 errors in nine runs; the planted faults are found |
| Scan flush through the eight chains (`check-scan-flush`) | every chain | 8 chains flushed; a cut chain is found |
| No unknown control output after reset (`check-reset-x`) | none | passes; a register without reset is found |
| Floorplan, scan and routed layer targets (`flow-check`, `flow-check-routed`) | 6 targets, Metal1 to Metal5 | met; planted faults and a TopMetal1 wire found |
| Read buses over macros (`check-macro-wires`) | none | 0 read words over a macro; 51 nets (49 control, 2 clock, 8.5 mm) cross flat banks and tables; 348 of 348 supply stripes whole; a planted read wire and three stripe cuts are found |

## IR drop before and after

The maps below are drawn by `scripts/ir_map.py` at 1.25 times the sign-off
power, on one colour scale from no drop (blue) to 2% (red). R04 is the
layout before the trunk and the columns, R06 the signed-off one. R06's
figures equal R05's: the last stage's nine cells did not move them.

| Rail | R04 | R06 |
|---|---|---|
| VDD | 10.46 mV (0.871%), `clkbuf_leaf_0__01011_` by the clock pad; none over 1% | 12.32 mV (1.027%), `clkbuf_0_clock_trunk_3_net` at (1144.3, 1522.9), the north tap; 71 instances over 1%, none over 1.5% |
| VSS | 8.79 mV (0.732%), `clkbuf_3_0__f__01016_`; none over 1% | 10.25 mV (0.854%), `clkbuf_3_2__f__01012_` at (1872.9, 1497.2); none over 1% |

The worst instance moved from the corner by the clock pad to the first
tree buffers below the trunk's north tap. The drop over the whole die rose by
about 15%, most likely through the rail via stacks, which now keep two
columns of cuts to free routing tracks; that was not measured apart.
R04's worst instances stood below 1% on both rails, so none of its
instances was over 1, 1.5 or 2%.

| VDD before | VDD after | VSS before | VSS after |
|---|---|---|---|
| ![](doc/images/ir_before_VDD.png) | ![](doc/images/ir_after_VDD.png) | ![](doc/images/ir_before_VSS.png) | ![](doc/images/ir_after_VSS.png) |

## Release 1.0

| | |
|---|---|
| Version | 1.0 |
| Commit | 50b9088 (RTL frozen at a18422f, with the BIST change of b6a3f40 and b42b5ff) |
| Run | R06: `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, then `signoff run signoff/bdp_chip.toml -D flow=flow --release` on that build, 2026-12-24 |
| Verdict | `SIGNOFF PASS bdp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults` |

The release run passed again on the build of R07 (commit 2d283cd, the same
layout), on 2026-12-24, with the same verdict and the record compared.

Signed off: the sign-off command's checks of function (bench, gate
simulation, coverage, mutants), logic (equivalence, structure, crossings),
timing in all four modes at three corners, layout (placement, routing,
grid, power, IR drop, antennas, electrical), DRC with density, LVS, goals and
the record of figures. The release's DRC left out the kit's extra rules, as
it does for a design of over 10,000 cells, and counted none of the 1,140
markers inside the kit's pad cells, where a bond pad meets its I/O cell.
At a release the extra activity bench does not count, so the mutant check
passed with seven survivors, the three that only that bench kills among
them.

Still listed: the known weaknesses below (review findings D4 and D5 on the
frozen RTL, the limits of the BIST runs with delays, the four mutants
that no test kills, one congested gcell accepted in global routing), and
the checks that `doc/integration.rst` names as not done (dynamic drop,
corner power, simultaneous switching, ESD).

## Using the Makefile

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: lock, design, bench, mutants, coverage, the activity checks, synthesis, the layout through placement, equivalence, the early sign-off and the target check; beside them the release 1.1 ECO's lock, design, bench and mutants and its synthesis |
| `make eco gds` | the layout to the last stage's routed database and the GDS |
| `make signoff` | all of the above from a clean checkout, the whole sign-off, the own checks and the views, then the same for the release 1.1 ECO (`make signoff-release`, `make signoff-eco`) |
| `make eco-src`, `make eco-synth` | the release 1.1 ECO's patches (`eco/*.patch`) applied to a copy of `rtl/`, `tb/` and `tests/` in `build/eco/src`, and its synthesis in `build/eco/synth` |
| `make eco-layout`, `make eco-gds`, `make eco-views` | the ECO stage on the release's routed database into `build/eco/flow`, its GDS and its hand-off views |
| `make eco-bench`, `make eco-equiv`, `make eco-removed` | the ECO's lock, design, bench and mutants; its routed netlist proved against its synthesis; its list of removed release cells against the patch |
| `make eco-step-STEP` | one step of the ECO's sign-off list alone on the ECO, such as `make eco-step-check-clock` |
| `make virus` | the power-virus bench run alone; prints its `FIGURE` lines |
| `make views` | the hand-off views of the closed layout into `build/flow/views`, SDF per corner among them |
| `make maps`, `make report-paths`, `make report-windows`, `make cell-kinds` | layout maps, budgeted paths, output windows on sign-off's SPEF, cells the layout adds |

## Checks in CI

`make ci` (the test command, run by `.ci/run`) passed on a clean clone of
commit 0461afd with an empty home folder in about 17 minutes (1,018 s of
steps), 8.1 of them in the bench and mutant step, which runs the activity
bench too. The commits after it change documents and run records only.

| Check | Result |
|---|---|
| Bench, nine runs | 14 of 14 items passed |
| Mutants (R06) | pass: 96.7% (29 of 30) and 85% (17 of 20) with the activity bench; 90.0% by the design's own bench alone, which binds at a release |
| Coverage (R06) | 99.9% of lines (1,407 of 1,409), 99.5% of branches (609 of 612) |
| Equivalence of the placed netlist with the RTL | equivalent, with scan_en and test_mode held at 0 |
| Early sign-off on the placed DEF | passes in all four modes |

## Known weaknesses

- The BIST's mask pins are tied high, so no BIST write is masked and a stuck
  mask bit goes unseen by BIST (review D4).
- A core reset in mid-frame can give a short high pulse on `out_clk` while
  the frame outputs clear (review D5); the specification tells the receiver
  to drop such a frame.
- In the checkerboard, the neighbouring columns where one bit's group meets
  the next hold equal values (review D3).
- Global routing leaves one congested gcell at a bank corner, which the
  detailed router routes clean; the flow accepts up to five.
- The BIST runs with routed delays pass the bench output windows measured
  on this layout with about 1 ns of margin (5 to 12 ns slow, 1.2 to 6 ns
  fast); only the 12 ns ends come from the constraints. At the fast corner
  the status pins change 39 ps before the bench samples them.
- The bench reads `bist_fail` as `bist_done` rises, about 0.2 ns before
  `bist_fail` reaches its pin with the slow delays, so in those runs the
  planted faults are caught through the BIST register.
- In the BIST runs with delays the SRAMs are timed at their pins by the
  simulator's macro shells, since the kit's functional models have no
  specify block, and the SDF's wire delays come from the one extraction
  model without sign-off's 1.12 and 0.88 scaling.
- Only the last layout stage reads the extraction as sign-off does; the
  routed repair of `final` still reads the nominal one. On `status[1]` the
  last stage's reading was 67 ps below sign-off's, mostly in the clock's
  latency (75 ps shorter at the fast corner), which the two timers compute
  differently; the cause was not traced further.
- The router's own antenna check under-counts nets into the macros' address
  pins (bdp_chip build tools, section 5), so the layout depends on the
  OpenROAD count that runs before the last stage.
- Four mutants survive with the activity bench: a lane register that is also
  cleared while it is loaded with 0, the best-segment gate while the lane is
  busy, a sequencer register that reloads its own value, and an early
  re-request of the FIFO flush within the specified bound.
- After a core reset alone the receive FIFO's flush can take up to 80 receive
  clock cycles, which the specification states.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, integration notes, review table, pictures |
| `rtl/` | RTL, one module per file |
| `tb/` | chip testbench, its checkers and the reference model |
| `tests/` | unit benches, own checks and their planted faults |
| `constraints/` | one constraint file per mode |
| `flow/` | layout scripts by stage and their settings |
| `scripts/` | GDS merge and fill, IR map, macro-wire report, maps, pictures |
| `tools/` | synthesis script, tool commands and hooks, own-check recipes, and their README |
| `signoff/` | sign-off configuration and locked limits (the pending list, when there is one) |
| `runs/` | run table and run records |

The project needs the sign-off command `signoff`, the tools listed in the
README of `tools/` (bdp_chip build tools, section 7), KLayout, and the IHP
SG13G2 PDK in `$PDK_ROOT`.
