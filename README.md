# Durgan-BDP bottom-detection processor

Durgan-BDP is a full chip in IHP SG13G2 that takes the beamformed samples of a
multibeam echosounder and returns one bottom detection for each of 256 beams
per ping. It runs at 115 MHz, holds 14 SRAM macros (twelve history banks and
two tables) and about 48,000 placed standard cells at two detector lanes,
inside a 96-pad ring. The layout is routed and streamed to a GDS with seal
ring and fill. Release 1.1 is a functional ECO on the routed database of
release 1.0, which closes three review findings on the output clock at a
core reset and on the memory BIST. Release 1.2 lays release 1.1's function
out anew to recover area and power: it meets its cell, area and power goals
and holds every margin of release 1.1, and is the current release. `make
signoff` rebuilds all three from a clean checkout (run R11, commit
9e9283f): releases 1.0 and 1.1 come out byte for byte and all three pass
the whole sign-off (`SIGNOFF PASS`).

![Routed layout with its clock tree](doc/images/bdp_chip_1_2_map.png)

The map shows the routed layout of release 1.2 (run R11): the four pods of three history
banks (grey) around the central spine, the window table in the north band
and the detection buffer in the south band, the cells (faint), the signal
wiring (blue), the clock nets (orange) and the clock buffers (red). The
clock trunk runs from the core clock pad at the north-east corner along the
north band and down the spine. The map is drawn by `scripts/layout_map.py`
(`make maps`); `doc/images/bdp_chip_1_2_clock.png` shows the clock tree
alone, `doc/images/bdp_chip_1_1_map.png` and `bdp_chip_1_1_clock.png`
release 1.1 (R08), `doc/images/bdp_chip_map.png` and `bdp_chip_clock.png`
release 1.0 (R06), and `doc/images/bdp_chip_routed.png` release 1.0 as the layout tool
draws it.

## Status

Run R11 (run record R11) is `make signoff SIGNOFF_FLAGS=--record` on a fresh
clone of commit 9e9283f with an empty build folder, 8 threads. It rebuilt
release 1.0's layout and the release 1.1 ECO with the DEF digests of run R08
(`d650f434...` and `3e856790...`) and signed both off (`SIGNOFF PASS
bdp_chip: 29 passed`, `SIGNOFF PASS bdp_chip-eco: 30 passed`), and laid
out and signed off release 1.2 beside them (`SIGNOFF PASS bdp_chip-r12: 29
passed`), with its routed DEF equal to the last development trial's
(`c9528f96...`). Every own check passed on releases 1.0 and 1.1 (35 and 48 steps), and 48 of
49 on release 1.2: its cell count (`make report-cells`) stopped on two
messages of the last stage that it did not read, so `make signoff` ended
with exit status 2 on that step; commit 982e47a reads them, and the count
then ran on the run's build. The run took 137 minutes. The release run on release 1.2's
configuration then passed with the record compared (`SIGNOFF PASS bdp_chip-r12: 30 passed`, 21 of 21 figures of the record).

Run R10 (commit 5cec8ec) laid release 1.2 out before its clock tuning and
missed the power goal and five margins; R08 (commit 5e06a55) is release
1.1's sign-off and release run, R06 (commit 50b9088) release 1.0's, and R07
repeated R06 with the memory BIST on routed delays. The figures of releases
1.0 and 1.1 below are those of R08, which R10 and R11 reproduced. Run R09
is the analysis of release 1.1 from which release 1.2's targets come.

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
R08 (commit 5e06a55), for release 1.0 (whose figures equal R06's and R07's)
and for release 1.1. Slack is the sign-off command's, at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns of setup uncertainty, and hold
at the fast corner (1.32 V, -40 C), one corner at a time on extracted
parasitics.

| Target | Limit | Release 1.0 | Release 1.1 | State |
|---|---|---|---|---|
| Placed cells | about 32,000 | 47,682 standard cells (37,232 at synthesis by sign-off's count) | 47,519 (37,342 at synthesis) | as the plan's corrected 47,000 |
| Detection time at 4-lane scale | 4,100 cycles | 3,103 (6,206 cycles at 2 lanes, bench) | 3,103 | met |
| Setup, every mode | 0 ns, TNS 0 | func and bist +0.553 ns slow, +1.104 typical, +1.193 fast; shift and capture +16.926 | +0.563 slow, +1.307 typical, +1.305 fast; shift and capture +16.877 | met |
| Hold, inside the core | 0 ns | +0.065 ns slow, +0.075 ns fast, every mode | +0.064 slow, +0.070 fast | met |
| Output bus to the forwarded clock | 7.0 ns, hold 0 | setup +0.908 ns slow; hold +8.034 ns fast (`make report-windows`) | +1.259; +7.833 | met |
| Status pins | 12 ns settle, 3.3 ns hold | setup +0.687 ns slow; hold +0.142 ns fast | +0.587; +0.186 | met |
| Core clock insertion from the pad | 3.5 ns | 2.413 to 2.740 ns slow, 1.034 to 1.205 ns fast, every mode | 2.436 to 2.775, 1.042 to 1.221 | met |
| Core clock skew | 0.6 ns | 0.327 ns slow, 0.171 ns fast; largest slew at a tree pin 0.322 and 0.160 ns | 0.339 and 0.179; 0.322 and 0.167 | met |
| Slew, capacitance, fanout | Liberty limits | 37 of 37 items passed | 37 of 37 | met |
| Static IR drop at 1.25 x virus power | 2% per rail | VDD 1.027%, VSS 0.854% | VDD 1.032%, VSS 0.863% | met |
| Power over the virus detection phase | -- | 150.0 mW at the typical corner, 95.0 mW of it in the macros (their typical view) | 150.4 mW | recorded |
| DRC with density, LVS | clean | DRC 3 of 3 items with density, LVS 25 of 25 | the same | met |
| Antennas | ratio 200 | 1 of 1 items passed | 1 of 1 | met |
| Read buses over macros (R1) | none | no read word over a macro; 51 control and clock nets cross flat banks and tables | none; 66 nets cross (the ECO's mask and data nets among them) | met |
| History read capture | within 50 um | at most 43.3 um from every `A_DOUT` pin | unchanged (no release cell moved) | met |
| Lane accumulate loop | below 4 ns | +2.844 ns of slack in the 8.695 ns cycle (`make report-paths`) | +2.815 | met in the cycle |
| ECO size (specification 19.5) | 1,200 added, 1,200 removed, 0 moved, 4,500 nets | -- | 961 added, 1,124 removed, 0 moved, 3,808 nets rerouted | met |

## Sign-off

`make signoff` rebuilds release 1.0's layout from a clean checkout to the
GDS, checks that its routed DEF has run R08's digest, then runs three parts
side by side. One runs the whole sign-off command on release 1.0
(`signoff run signoff/bdp_chip.toml`) in all four modes (func, bist, shift,
capture) at the slow, typical and fast corners, then the project's own
checks, each also on a planted fault that it must catch, and builds the
hand-off views. The second applies the ECO's patches to a copy of the
sources, synthesizes them, runs the ECO stage on release 1.0's routed
database, checks the ECO's DEF digest, streams its GDS and runs the ECO's
own configuration (`signoff/bdp_chip_eco.toml`: the same locked limits, a
frozen table against release 1.0's DEF and the ECO's goals) and the same
own checks on it, with the fault and reset runs that release 1.1 adds. The
third synthesizes the patched sources with release 1.2's script, lays them
out with release 1.2's constraints, settings and stage scripts
(`make RELEASE=1.2`, into `build/r12`), and runs release 1.2's
configuration (`signoff/bdp_chip_r12.toml`: the locked limits and the
goals of specification 20.5) and every own check on it. The design is one
flat level, so flat timing across a hierarchy does not apply.

The layout's stages run from `setup` to `final` (routed repair and fill) and
end in `eco`, which reads the routed design as sign-off reads it and makes
the last changes (run record R06, section 1). The ECO stage
(`flow/eco_functional.tcl`) follows it for release 1.1 (run record R08).

The pending list is empty (`signoff/pending` is gone). Excerpts of the
logs of R11:

```text
PASS  slack        78 of 78 items passed, 263 s
PASS  drc          3 of 3 items passed, 2271 s
PASS  goals        3 of 3 items passed, 0 s
SIGNOFF PASS bdp_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

PASS  frozen       6 of 6 items passed, 416 s
PASS  lvs          25 of 25 items passed, 2312 s
PASS  goals        7 of 7 items passed, 0 s
SIGNOFF PASS bdp_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record

PASS  slack        78 of 78 items passed, 340 s
PASS  clocks       32 of 32 items passed, 412 s
PASS  ir           2 of 2 items passed, 842 s
PASS  goals        6 of 6 items passed, 0 s
figures: ... cell_area_um2=8.626e+05 wire_length_um=4.2854e+06 power_mw=147.88 period_ns=8.695 setup_slack_ns=0.52104 hold_slack_ns=0.060297 ...
SIGNOFF PASS bdp_chip-r12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

The project's own checks ran in the same `make signoff` and all passed on
releases 1.0 and 1.1 (35 and 48 steps, the figures below equal R08's);
release 1.2's are in run record R11, section 5.

| Own check | Target | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Clock insertion and skew from the pad (`check-clock`) | 3.5 ns, 0.6 ns | met in all four modes; skew 0.327 ns slow, 0.171 ns fast; tree slew at most 0.322 and 0.160 ns; delayed leaf buffers are found | skew 0.339 and 0.179 ns; tree slew 0.322 and 0.167 ns |
| IR map at 1.25 x virus power (`check-ir`) | 2% per rail | VDD 1.027%, VSS 0.854%; a 30 mV droop is found | VDD 1.032% (89 instances over 1%), VSS 0.863% |
| Memory BIST on the final netlist (`check-bist-netlist`) | BIST passes | passes, 10,251 cycles, without cell delays; a stuck bit and a bridge of two bits are found | passes, 18,443 cycles; the same faults are found |
| Memory BIST with routed delays (`check-bist-sdf-slow`, `-fast`) | BIST passes, every SDF entry applied, no real timing violation | 46,598 of 46,598 cells annotated, 0 real violations; stuck bit, bridge and a raised hold limit found | 47,152 of 47,152 cells, 0 real violations, 18,445 and 18,444 cycles; the same faults found |
| Planted macro faults (`check-sram-fault-*`) | that bank's pass bit clear | -- (release 1.0 misses the stuck-at-1 mask and the edge pattern fault) | mask stuck at 1 and at 0, edge bridge and edge pattern found on the RTL; mask faults and edge pattern found with delays at both corners |
| Core resets with routed delays (`check-reset-clock-sdf-*`) | bench passes, every out_clk phase a core period | -- (fails: five high phases of 4.652 ns) | passes at both corners: 246,124 and 246,106 phases, none short, shortest 8.245 and 8.269 ns; every SDF entry applied, 0 real timing violations |
| Frame output phase (`check-output-phase`) | outputs change as out_clk falls | 0 wrong changes; a framer on the wrong phase is found | 0 wrong, 0 as it rose |
| Clock-gate and read activity (`check-activity`) | no gate or read while idle | 0 errors; the planted faults are found | 0 errors |
| Scan flush through the eight chains (`check-scan-flush`) | every chain | 8 chains flushed; a cut chain is found | 8 chains of 975 and 976 flops flushed |
| No unknown control output after reset (`check-reset-x`) | none | passes; a register without reset is found | passes |
| Floorplan, scan and routed layer targets (`flow-check`, `flow-check-routed`) | 6 targets, Metal1 to Metal5 | met; planted faults and a TopMetal1 wire found | routed targets met |
| Read buses over macros (`check-macro-wires`) | none | 0 read words; 51 nets (8.5 mm) cross flat banks and tables; 348 of 348 stripes whole | 0 read words; 66 nets (9.4 mm); 348 of 348 stripes whole |
| Removed release cells (`eco-removed`) | the committed list | -- | equals the patch's 1,124 |
| ECO netlist against its synthesis (`eco-equiv`) | equivalent | -- | equivalent (scan_en and test_mode held at 0) |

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

Release 1.1 (R08) on the same scale moves the worst drop by 0.07 mV on VDD
(12.39 mV, 1.032%, the same instance) and by 0.10 mV on VSS (10.35 mV,
0.863%); 89 VDD instances lie over 1% against 71, none over 1.5%, and the
mean drop rises by 0.02 mV on each rail (`report-ir-change`).

| VDD, release 1.1 | VSS, release 1.1 |
|---|---|
| ![](doc/images/ir_1_1_VDD.png) | ![](doc/images/ir_1_1_VSS.png) |

Release 1.2 (R11) on the same scale lowers the worst drop to 12.19 mV
(1.016%) on VDD and 10.01 mV (0.834%) on VSS, under release 1.1's bounds;
114 VDD instances lie over 1%, none over 1.5% (`report-ir-change`: -0.20 mV
on VDD and -0.34 mV on VSS at the worst pin, -0.18 and -0.16 mV on the
mean). The worst VDD pin lies in the channel between the east banks' middle
rows. R10's layout, before the clock tuning, read 12.74 and 10.44 mV. Run
R09 found the rise since R04 in the two-column rail via stacks, which
release 1.2 keeps for the routing tracks that full stacks take.

| VDD, release 1.2 | VSS, release 1.2 |
|---|---|
| ![](doc/images/ir_1_2_VDD.png) | ![](doc/images/ir_1_2_VSS.png) |

## Release 1.2

| | |
|---|---|
| Version | 1.2 |
| Commit | 9e9283f (release 1.1's function: release 1.0's RTL with `eco/rtl.patch`, laid out anew by `release_1_2/`) |
| Run | R11: `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, 2026-12-25, then `signoff run signoff/bdp_chip_r12.toml -D flow=r12/flow --release` on that build |
| Verdict | `SIGNOFF PASS bdp_chip-r12: 29 passed` in `make signoff`; the release run `SIGNOFF PASS bdp_chip-r12: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the record compared (21 of 21) |

Release 1.2 is a new layout of release 1.1's function on release 1.0's die,
pads, pinout, macro placement and supply grid, to recover the cells, area
and power of release 1.1's layout that no rule requires (specification 20,
run records R09, R10 and R11). The analysis traced release 1.1's 13,186
added cells to their rules and found 1,657 cells, 15,133 um2 and 0.48 mW
that answer none; the goals recover half.

What changed, and why (`release_1_2/config.mk`, `tools/README.rst`,
section 7, and specification 20.7):

- The timing-driven placement no longer repairs slew and capacitance on a
  rough placement and keeps those buffers (5,925 in release 1.1). The
  synthesis buffers that it used to take out are taken out ahead of it, and
  the repair after placement buffers each net where its cells stand; the
  constant reset net's 575 buffers became 383 tie cells.
- The core clock's tree is tuned as built, before any repair. Cells on the
  way to the latest sinks move up a level or size up where that brings the
  latest sink earlier and no sink before the earliest (47 moves, 21 buffers
  sized up, 18 taken out). Tree buffers that drive no macro size down to
  sg13g2_buf_4 where the slew stays within 0.20 ns and no sink comes later
  than the latest (1,009 of 1,073 leaves, 22 of 238 inner buffers). The
  receive and ring trees, whose registers capture ports, stay as built.
- A delay cell, sg13g2_dlygate4sd3_1, stands between the `out_clk` divider
  and its buffer. Release 1.1's divider output net was slow (0.89 ns of
  slew), release 1.2's is not, and without the cell the forwarded clock came
  0.45 ns sooner and took the output bus's setup margin with it (R10).
- Global routing takes 100 rounds of overflow removal instead of 50, and
  routes the nets through congested gcells once more with every other route
  standing (10 congested gcells became 5).
- After the clock tree, hold repair mends only the ends that miss the
  margin, as the last stage of release 1.1 did.
- The last stage repairs setup to +0.50 ns on sign-off's reading of the
  parasitics, the release's bound, then sizes cells down where slack is
  left above it, mends hold, and puts a delay cell ahead of each receive bus
  end that it reads under 0.20 ns of hold at the slow corner (three), since
  sign-off reads that hold 0.11 ns lower.
- The out_clk divider and its buffer keep release 1.1's sites and cells,
  and the buffer's pad net is held from repairs.

The table gives release 1.2's targets (specification 20.5 and 20.6) beside
release 1.1's figures. Slack is sign-off's, one corner at a time.

| Target | Bound | Release 1.1 (R08) | Release 1.2 (R11) | State |
|---|---|---|---|---|
| Placed cells | 46,690 | 47,519 | 46,509 | met |
| Cell area | 878,352 um2 | 885,919 um2 | 862,598 um2 | met |
| Power, virus detection phase | 150.11 mW | 150.35 mW | 147.88 mW | met |
| Setup, func and bist, slow | +0.50 ns | +0.563 ns | +0.521 ns | met |
| Hold, every mode and corner | +0.05 ns | +0.064 ns | +0.060 ns (fast) | met |
| Output bus setup and hold | 1.159 and 7.733 ns | +1.259, +7.833 ns | +1.443, +7.776 ns | met |
| Status pins setup and hold | 0.487 and 0.086 ns | +0.587, +0.186 ns | +0.757, +0.172 ns | met |
| Receive bus hold, slow | -0.036 ns | +0.064 ns | +0.145 ns | met |
| Ring output hold, slow | 5.056 ns | +5.156 ns | +5.21 ns | met |
| Core clock insertion, slow | 2.9 ns | 2.436 to 2.775 ns | 2.526 to 2.864 ns | met |
| Core clock skew, slow | 0.40 ns | 0.339 ns | 0.337 ns | met |
| IR at 1.25 x virus power | VDD 1.032%, VSS 0.863% | 1.032%, 0.863% | 1.016%, 0.834% | met |
| IR at virus power, sign-off | VDD 0.826% | 0.826% | 0.813% | met |

Run R10 laid release 1.2 out without the clock tuning, the delay cells and
the second routing of congested nets: 151.06 mW, insertion to 2.964 ns,
skew 0.410 ns, output bus setup +0.982 ns and 1.062% of drop at 1.25 times
the virus power, all missed. Run R11 records the trials between (section 1
of its record).

Release 1.2 is the current release, and releases 1.0 and 1.1 stay signed
off. Nothing of specification 20 stays listed. The run's cell count
(`make report-cells`) stopped on two messages of the last stage's setup
repair that it did not read; commit 982e47a reads them, and the count then
ran on the run's build (run record R11, sections 2 and 7).

![Release 1.2's routed layout](doc/images/bdp_chip_1_2_map.png)

Release 1.2's routed layout (run R11), as at the top;
`doc/images/bdp_chip_1_2_clock.png` shows its clock tree alone.

## Release 1.1

| | |
|---|---|
| Version | 1.1 |
| Commit | 5e06a55 (release 1.0's RTL and layout scripts unchanged; the change is `eco/*.patch` and the ECO stage) |
| Run | R08: `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, then `signoff run signoff/bdp_chip_eco.toml -D flow=eco/flow --release` on that build, 2026-12-25 |
| Verdict | `SIGNOFF PASS bdp_chip-eco: 31 passed; not applicable: rebuilt, levels, faults`, with the record compared (21 of 21) |

What changed, as a functional ECO on release 1.0's routed database
(specification 19, run record R08):

- The `out_clk` divider and the frame outputs clear at a core edge, so a
  core reset no longer cuts an `out_clk` phase short and the frame outputs
  never change as `out_clk` rises (review D5 and E1).
- The BIST drives each pod's mask as two nets and each bank's data in
  halves, and two March elements write half-masked words with the masked
  half inverted, which finds a mask bit stuck at 1 (review D4).
- A third March C- pass with the column background, a[0] xor a[2], sets
  apart the columns where one bit's group meets the next (review D3). The
  checkerboard runs last, so BIST leaves the macros as release 1.0 did
  (review E4). A run is 18,432 operation cycles instead of 10,240.

The ECO added 961 cells and removed 1,124 (768 tie cells on the mask pins,
two registers and the dead cones), moved none, and rerouted 3,808 nets. Pins,
outline and every other release cell are unchanged, which the sign-off's
frozen check holds against release 1.0's DEF.

Still listed for release 1.1: review E2 (the functional mask nets, which
neither BIST nor scan tests) and the known weaknesses below.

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

Still listed for release 1.0: the known weaknesses below (review findings
D3, D4 and D5 on the frozen RTL, closed in release 1.1, the limits of the BIST runs with delays, the four mutants
that no test kills, one congested gcell accepted in global routing), and
the checks that `doc/integration.rst` names as not done (dynamic drop,
corner power, simultaneous switching, ESD).

## Using the Makefile

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: release 1.0's lock, design and synthesis; the patched sources' lock, design, bench, mutants, coverage and activity checks under release 1.2's configuration, which stand for release 1.1 too; release 1.2's synthesis, layout through placement, equivalence, early sign-off and target check |
| `make eco gds` | the layout to the last stage's routed database and the GDS |
| `make signoff` | from a clean checkout: release 1.0's layout, then side by side release 1.0's whole sign-off, own checks and views, the release 1.1 ECO's, and release 1.2's layout and sign-off (`make signoff-release`, `make signoff-eco`, `make r12-signoff-release`); the routed DEFs of 1.0 and 1.1 must have run R08's digests |
| `make r12-TARGET` | any target of this table for release 1.2 (`make RELEASE=1.2 TARGET`): `r12-place`, `r12-eco`, `r12-gds`, `r12-views`, `r12-bench`, `r12-check-clock` and so on, into `build/r12` |
| `make report-cells`, `make report-power` | the added cells by inserting stage, kind and rule (`tools/cell_origin.py`), and sign-off's power by group (`scripts/power_groups.py`) |
| `make eco-src`, `make eco-synth` | the release 1.1 ECO's patches (`eco/*.patch`) applied to a copy of `rtl/`, `tb/` and `tests/` in `build/eco/src`, and its synthesis in `build/eco/synth` |
| `make eco-layout`, `make eco-gds`, `make eco-views` | the ECO stage on the release's routed database into `build/eco/flow`, its GDS and its hand-off views |
| `make eco-bench`, `make eco-equiv`, `make eco-removed` | the ECO's lock, design, bench and mutants; its routed netlist proved against its synthesis; its list of removed release cells against the patch |
| `make eco-step-STEP` | one step of the ECO's sign-off list alone on the ECO, such as `make eco-step-check-clock` |
| `make virus` | the power-virus bench run alone; prints its `FIGURE` lines |
| `make views` | the hand-off views of the closed layout into `build/flow/views`, SDF per corner among them |
| `make maps`, `make report-paths`, `make report-windows`, `make cell-kinds` | layout maps, budgeted paths, output windows on sign-off's SPEF, cells the layout adds |

## Checks in CI

`make ci` (the test command, run by `.ci/run`) passed on a clean clone of
commit 6570ceb with an empty home folder in 14 minutes on an idle machine,
and on commit 9e9283f in 17 minutes while run R11's layout used 8 of the
machine's 15 cores. It makes the patched sources once, then runs two lanes side by
side. The bench lane judges the sources that releases 1.1 and 1.2 share
under release 1.2's configuration: lock, design, bench and mutants (467 s
on the idle run), coverage and the activity checks. The other keeps release
1.0's lock, design and synthesis, and synthesizes, places, proves, signs off
early and target-checks release 1.2 (184 s). The commits after 6570ceb
change the documents only.

| Check | Result |
|---|---|
| Bench, ten runs with `reset_clock` | 15 of 15 items passed |
| Mutants | pass; the same four survivors as release 1.1 (90.0% and 80.0% by the design's own bench alone, which binds at a release) |
| Coverage | 99.9% of lines, 99.5% of branches |
| Equivalence of release 1.2's placed netlist with its synthesis | equivalent, with scan_en and test_mode held at 0 |
| Early sign-off on release 1.2's placed DEF | lock, constrained, sdc and exceptions pass in all four modes |
| Release 1.2's floorplan and scan targets | 6 of 6 met; the planted faults are found |

## Known weaknesses

- Release 1.0 only (closed in release 1.1): the BIST's mask pins are tied
  high, so a mask bit stuck at 1 goes unseen by BIST (review D4); a core
  reset in mid-frame can cut an `out_clk` high phase short while the frame
  outputs clear (review D5); the checkerboard leaves the columns where one
  bit's group meets the next equal (review D3).
- Release 1.1: the functional mask nets (two a pod, 96 macro pins each) are
  tested by neither BIST nor scan, only by functional pings (review E2).
- The chip bench runs on fault-free macro models, so a mutant that dropped
  the inversion of the masked half would survive it. None was drawn in
  R08; the BIST unit bench and the planted mask faults catch such a change.
- At the `out_clk` pin a phase is short of a core period by the output
  path's rise and fall difference (0.45 ns slow, 0.43 ns fast in the
  reset runs with delays), and the bench's phase assertion allows 0.5 ns.
- At a core reset the status, observation and BIST pins clear through their
  registers' asynchronous reset, up to 15.8 ns after the edge with the slow
  delays, beyond the 12 ns that the constraints give them; this is release
  1.0's behaviour and is not timed. The reset runs with delays give falling
  bits in a reset a window of their own.
- The ECO's patch script judged 2,259 register and macro inputs unchanged by
  random simulation alone; the sign-off's equivalence of the ECO netlist
  with the patched RTL's synthesis, and with the patched RTL, proves the
  result.
- The timing-check class "in reset" rests on the reset times that the bench
  prints; that the ten rows at `obs[1]` fall while its reset holds it was
  traced in a waveform for the first reset only.
- The ECO's wire length is 275 mm (6%) above release 1.0's by the sign-off's
  count; it was not broken down by net.
- The placed-design target check does not run on the ECO, whose routed DEF
  holds fill cells in the keep-outs; the routed target check does.
- The ten bench runs take about 32 s on an idle machine and up to 43 s under
  load, against the 40 s that the sign-off's bench asks for.
- Global routing leaves one congested gcell at a bank corner in releases 1.0
  and 1.1, and five in release 1.2 after its second routing of the nets
  through them, which the detailed router routes clean; the flow accepts up
  to five, so release 1.2 meets that limit with nothing to spare. The
  gcells lie where single nets reach a bank's edge or crowd the column
  beside a turned bank; trials left 2 to 13 before the second routing.
- Release 1.2: its setup slack at the slow corner is +0.521 ns against the
  bound of +0.50 ns, and its output bus hold +7.776 ns against 7.733 ns; the
  last stage repairs setup to the bound on its own reading, which sign-off
  read 24 ps higher (+0.521 against +0.497 ns).
- Release 1.2: the clock tuning times the tree on the placement's
  parasitics, which read the latest sinks 0.2 to 0.3 ns later than sign-off
  and rank them a little differently: its latest on that reading was a
  lane register, and sign-off's latest is pod 1's bank sample registers.
  Its tail step ran 742 trials in about 8 minutes and left 672 sinks that no
  single change brought earlier without taking another sink before the
  earliest. The layout holds 966 hold buffers against release 1.1's 830.
- Release 1.2: the last stage reads the receive bus's hold at the slow
  corner 0.11 ns above sign-off, and the delay cells ahead of three of its
  ends rest on that measured offset, not on a model of it.
- Release 1.2: the kit's rules ask for no tie cell per pin, but the router's
  tie command gives every constant gate and macro pin its own and merged
  none when asked to share them, so the 326 tie cells that the analysis
  counted stay.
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
| `rtl/` | RTL, one module per file (release 1.0, frozen) |
| `eco/` | release 1.1: patches of the RTL, bench and unit tests, and the ECO's design file |
| `tb/` | chip testbench, its checkers and the reference model |
| `tests/` | unit benches, own checks and their planted faults |
| `constraints/` | one constraint file per mode |
| `flow/` | layout scripts by stage and their settings |
| `release_1_2/` | release 1.2's constraints, settings, make include and its own copies of four stage scripts |
| `scripts/` | GDS merge and fill, IR map, power by group, via stacks, macro-wire report, maps, pictures |
| `tools/` | synthesis script, tool commands and hooks, own-check recipes, and their README |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 1.2 and the locked limits (the pending list, `signoff/pending`, is empty and removed) |
| `runs/` | run table and run records |

The project needs the sign-off command `signoff`, the tools listed in the
README of `tools/` (bdp_chip build tools, section 8), KLayout, and the IHP
SG13G2 PDK in `$PDK_ROOT`.
