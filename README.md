# Durgan-BDP bottom-detection processor

Durgan-BDP is a full chip in IHP SG13G2 that takes the beamformed samples of a
multibeam echosounder and returns one bottom detection for each of 256 beams
per ping. It runs at 115 MHz, holds 14 SRAM macros (twelve history banks and
two tables) and about 49,000 placed cells at two detector lanes, inside a
96-pad ring. The layout is routed and streamed to a GDS with seal ring and
fill, and the whole sign-off has run on it. It is not signed off: the open
items are listed below and in `signoff/pending`.

![Routed layout](doc/images/bdp_chip_routed.png)

The picture shows the routed layout of run R04: four pods of three history
banks around the central spine, the window table in the north band, the
detection buffer in the south band, the TopMetal2 ring and the core grid.

## RTL freeze

The RTL is frozen at commit a18422f. From then on coverage runs in CI, and an
RTL change needs a reason from a report, a review or a failing test. The
outline that the 52% starting utilization gave is fixed with it:

| Outline | Size |
|---|---|
| Die | 2,982 x 2,982 um (8,892,324 um2) |
| Core | 2,262.24 x 2,260.44 um (5,113,658 um2) |
| Utilization at the floorplan | 51.8% (cells and macros over the core) |

## Targets against results

The table gives each target of the specification against its latest figure.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns of
setup uncertainty, and hold at the fast corner (1.32 V, -40 C), as the
sign-off command reads them one corner at a time on extracted parasitics.
Run R04 is the layout of commit d7de190 (`make FLOW_OUT=build/flow3
RESULTS_DIR=build/flow3 final gds`, 8 threads) and its whole sign-off.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Placed cells | about 32,000 | 47,405 placed cells, 873,897 um2, utilization 56.1% (35,105 logic cells at synthesis) | R04 | over the plan's estimate |
| Detection time at 4-lane scale | 4,100 cycles | 3,103 (6,206 cycles at 2 lanes) | bench | met |
| Setup, func and bist | 0 ns | +0.032 ns slow, +0.567 typical, +0.851 fast | R04 | met |
| Hold, inside the core, all modes | 0 ns | met at every corner; shift and capture +0.028 ns fast | R04 | met |
| Output bus to the forwarded clock | 7.0 ns, hold 0 | setup met; hold -0.939 ns slow, -0.632 ns fast | R04 | missed |
| Core clock insertion from the pad | 3.5 ns | 2.538 to 2.967 ns slow, 1.166 to 1.370 ns fast | R04 | met |
| Core clock skew | 0.6 ns | 0.430 ns slow, 0.204 ns fast | R04 | met |
| Global routing overflow | 0 | 0 congested gcells | R04 | met |
| Router and antenna violations | 0 | 0 and 0 | R04 | met |
| Static IR drop at 1.25 x virus power | 2% per rail | VDD 0.871%, VSS 0.732% (sign-off at virus power: 0.697%, 8.36 mV) | R04 | met |
| Power over the virus detection phase | -- | 151.0 mW at the typical corner, 95.0 mW of it in the macros | R04 | recorded |
| Signal wires over macros (R1) | none | 589 nets, 151 mm on Metal5, most over the turned banks | R04 | missed |
| History read capture | within 50 um | turned banks up to 316 um (R02) | R02 | open |
| Lane accumulate loop | below 4 ns | 5.82 ns (synthesis estimate) | d001fef | open |
| DRC, LVS, density | clean | LVS clean; DRC clean but Metal2 density (32.3% against 35%); clean after the denser fill of 4ed2882 (`--only drc`) | R04 | met |

## Sign-off

`make signoff` rebuilds the layout from a clean checkout to the GDS, runs the
whole sign-off command (`signoff run signoff/bdp_chip.toml`) in all four modes
(func, bist, shift, capture) at the slow, typical and fast corners, and then
the project's own checks, each also on a planted fault that it must catch.
The design is one flat level, so flat timing across a hierarchy does not
apply.

The whole run of R04 ended `SIGNOFF FAIL bdp_chip (not signed off): 25
passed; failed: drc, record; open: routing, slack, electrical`. The `record`
item failed only because its pending row stood while this first run wrote
`runs/signoff.csv`; the row is gone. The DRC deck found the layout clean but
for Metal2 density (M2.j, M2Fil.h). With the fill of commit 4ed2882 on the
same layout, Metal2 reads 37.5% and `signoff run --only drc` passes (3 of 3
items); the whole run has not been repeated since. The open items and their
figures are in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Output hold, func and bist | -0.939 ns slow, -0.767 typical, -0.632 fast | the output bus is kept out of hold repair, which mixes the forwarded clock's corners |
| Electrical | 148.7 fF on turned-bank `A_DOUT` (limit 64), 0.951 ns mask slew (limit 0.595), fanout 10 (limit 8) | design repair is left out of the routed repair, where it stops with an internal error |
| Routing, top layer | 76 ports on TopMetal2 | the signal ports are the bond pads' openings, which the Metal5 limit counts |

| Own check | Target | R04 result |
|---|---|---|
| Clock insertion and skew (`check-clock`) | 3.5 ns, 0.6 ns | met at both corners in all modes; fails on delayed leaf buffers |
| IR map at 1.25 x virus power (`check-ir`) | 2% per rail | VDD 10.46 mV (0.871%), VSS 8.79 mV (0.732%); maps in `doc/images`; a 30 mV droop is found |
| Memory BIST on the final netlist (`check-bist-netlist`) | BIST passes | passes in 17 s; a stuck data bit of bank 4 is found |
| Scan flush through the eight chains (`check-scan-flush`) | every chain | 8 chains flushed; a cut chain is found |
| No unknown control output after reset (`check-reset-x`) | none | passes; a register without reset is found |
| Floorplan and scan targets (`flow-check`) | 6 targets | met; 7 planted faults found |
| Signal wires over macros (`check-macro-wires`) | none | 589 nets: missed |

The SDC sets no slew limit on clock paths, so the clock check reports clock
slew for information only; the sign-off command holds clock-pin slew to
150 ps at the typical corner.

## Checks in CI

`make ci` (the test command, run by `.ci/run`) runs the sign-off command's
lock, design, bench and mutant checks, coverage, synthesis, the layout through
placement, the equivalence of the placed netlist with the RTL, the sign-off
command's early check on the placed DEF, and the floorplan and scan target
check with its planted faults. It took about 8 minutes on a clean clone at
commit 9e1b4dc.

| Check | Result |
|---|---|
| Bench, nine runs (a18422f) | 14 of 14 items passed |
| Mutants (a18422f) | pass: 7 survivors in the two draws (bars 26 of 30 and 14 of 20) |
| Coverage (a18422f) | 99.86% of lines, 99.51% of branches (at least 90%) |
| Equivalence of the placed netlist with the RTL | equivalent, with scan_en and test_mode held at 0 |
| Early sign-off on the placed DEF | passes in all four modes |

## Known weaknesses

- 589 signal nets run on Metal5 over the banks. With Metal5 closed over the
  macros, global routing overflowed in 3,406 gcells, because the nets between
  the south band and the south pods must pass the bank rows in the spine, the
  side bands and the 20 um gaps beside the turned banks.
- The output bus misses hold against the forwarded clock by up to 0.94 ns.
  The flow keeps its nets out of hold repair, since with both corners loaded
  the forwarded clock mixes them.
- The turned banks' read data and BIST mask pins drive up to 149 fF and reach
  0.95 ns of slew, over the macros' pin limits; design repair is left out of
  the routed repair, which stops there with an internal error of the router.
- The core clock tree is the tree builder's; its trunk is not placed in the
  reserved sites by script.
- At placement the tracker's paths read -1.66 ns, against the -0.43 ns target;
  they meet after the tree.
- After a core reset alone the receive FIFO's flush can take up to 80 receive
  clock cycles, which the specification states.
- Seven mutants survive. Each changes only a clock-gate enable, an unused
  read, a reset that the same register also gets synchronously, or a value
  that is loaded when it is already right.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table, pictures |
| `rtl/` | RTL, one module per file |
| `tb/` | chip testbench and reference model |
| `tests/` | unit benches, own checks and their planted faults |
| `constraints/` | one constraint file per mode |
| `flow/` | layout scripts by stage and their settings |
| `scripts/` | GDS merge and fill, IR map, macro-wire report, pictures |
| `tools/` | synthesis script, tool commands, own-check recipes; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |

The project needs the sign-off command `signoff`, the tools listed in
`tools/README.rst`, KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.
