# Durgan-BDP bottom-detection processor

Durgan-BDP is a full chip in IHP SG13G2 that takes the beamformed samples of a
multibeam echosounder and returns one bottom detection for each of 256 beams
per ping. It runs at 115 MHz, holds 14 SRAM macros (twelve history banks and
two tables) and about 45,000 placed cells at two detector lanes, inside a
96-pad ring. It is not signed off: the layout meets its timing target at
placement and reaches global routing with a first clock tree, where it still
overflows; detailed routing, GDS and the whole sign-off run are to come.

![Placed layout](doc/images/bdp_chip_placed.png)

The picture shows the placement of commit a2bada5: four pods of three history
banks around the central spine, the window table in the north band, the
detection buffer in the south band, the TopMetal2 ring and the core grid.

## Targets against results

The table gives each target of the specification against its latest figure.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns of
setup uncertainty.

| Target | Limit | Result | Run and commit | State |
|---|---|---|---|---|
| Placed cells, first synthesis | about 32,000 | 30,378 cells at 2 lanes, 44,966 at 4 (synthesized); `NUM_LANES` = 2 | R01, 6203ef8 | decided |
| Placed standard cells | about 32,000 | 44,693 with scan flops and repair buffers | R02, a2bada5 | over the plan's estimate |
| Detection time at 4-lane scale | 4,100 cycles | 3,103 (6,206 cycles at 2 lanes) | bench, a18422f | met |
| WNS at placement, func and bist | -0.43 ns | -0.208 ns (core clock +0.518 ns) | R02, a2bada5 | met |
| Utilization at placement | 52% at the floorplan | 55.7% (cells and macros over the core) | R02, a2bada5 | recorded |
| Die and core | from 52% | die 2,982 um square, core 2,262 x 2,260 um | R02, a2bada5 | not frozen |
| History read capture | within 50 um | 457 of 672 lane bits; turned banks up to 316 um, slack +1.03 ns | R02, a2bada5 | open |
| Lane accumulate loop | below 4 ns | 5.82 ns (synthesis estimate) | d001fef | open |
| Core clock insertion, skew | 3.5 ns, 0.6 ns | 3.61 ns, 0.82 ns (first tree) | R03, a262b8b | missed |
| Global routing overflow | 0 | 11,641 congested gcells | R03, a262b8b | open |
| Setup and hold, all modes and corners | 0 ns | -1.62 ns setup, -0.68 ns hold at global route | R03, a262b8b | open |
| Static IR drop at 1.25 x virus power | 2% | no routed layout yet | -- | open |
| DRC, LVS, GDS with seal ring and fill | clean | not built | -- | open |

## Checks

`make ci` (the test command, run by `.ci/run`) runs the sign-off command's
lock, design, bench and mutant checks, synthesis, the layout through global
placement, the equivalence of the placed netlist with the RTL, the sign-off
command's early check on the placed DEF, and the floorplan and scan target
check, which must also find every fault planted in a copy of the layout. The
results are listed below with the commit whose RTL they ran on.

| Check | Result |
|---|---|
| Bench, nine runs in the sign-off command (a18422f) | 14 of 14 items passed, 52 s with the build |
| Mutants (a18422f) | pass: 7 survivors in the two draws (bars 26 of 30 and 14 of 20) |
| Coverage, not yet required (4bedb9d) | 99.86% of lines, 99.51% of branches |
| Equivalence of the placed netlist with the RTL (a262b8b) | equivalent, with scan_en and test_mode held at 0 |
| Early sign-off on the placed DEF (a262b8b) | lock, sdc, constrained and exceptions pass in all four modes |
| Floorplan and scan targets (a262b8b) | 6 checks pass; 7 planted faults all found |
| Own checks: no unknown control output after reset, scan flush (a262b8b) | pass; each fails on its planted fault |
| Unit benches (`tests/unit`, `tools/unit`) | pass |

The whole sign-off (`make signoff`) has not run: it stops at the global
routing stage's overflow, and every check that needs a routed layout stands
in `signoff/pending` with its reason. `make signoff` also runs the project's
own checks: no control output is unknown after reset (four-state simulation)
and the scan flush through all eight chains of the placed netlist, each also
run on a planted fault that it must catch. The design is one
flat level, so flat timing across a hierarchy does not apply.

## Known weaknesses

- After a core reset alone the receive FIFO's flush can take up to 80 receive
  clock cycles, because the write side may finish its request while the core
  is still in reset and then waits 63 cycles to raise it again.
- Seven mutants survive. Each changes only a clock-gate enable, an unused
  read, a reset that the same register also gets synchronously, or a value
  that is loaded when it is already right.
- The history capture flops of the turned banks lie up to 316 um from their
  pins.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table |
| `rtl/` | RTL, one module per file |
| `tb/` | chip testbench and reference model |
| `tests/` | unit benches and test inputs |
| `constraints/` | one constraint file per mode |
| `flow/` | layout scripts by stage and their settings |
| `tools/` | synthesis script, tool commands, equivalence job; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |

The project needs the sign-off command `signoff`, the tools listed in
`tools/README.rst`, and the IHP SG13G2 PDK in `$PDK_ROOT`.
