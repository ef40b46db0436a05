# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

![placement](runs/place.png)

**Status: not signed off.** The RTL, the testbench, the flow through the clock tree and
global routing, and the project's own simulation checks are in place. Timing at
placement is still short of 943 ps, the clock tree spreads twice the skew target, and
no run has reached detailed routing, GDS or a whole sign-off run yet.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | not met: WNS -161 ps after detailed placement and setup repair, ideal clocks | runs r5, d9b8aa2 |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 | bench `test=workload`, 065df76 |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | d9b8aa2 |
| starting utilization | 54% | 55% after detailed placement, 60% after the tree and hold repair (`make design-figures`) | runs r5; r4 |
| SLVT share | at most 35% of cells | 7.3% after the tree (`make design-figures`) | runs r4, 025097b |
| flops behind clock gates | at least 90% | 99.4% (`make design-figures`) | runs r4, 025097b |
| signal layers | M2 to M7, M8 and M9 power | set in the flow (MAX_ROUTING_LAYER = M7, grid to M9); not routed yet | fa0ae34 |
| clock skew | 80 ps | not met: 157 ps spread of clk insertion delay (494 to 651 ps) at SS with placement parasitics, on the r4 placement; no routed tree yet | runs/cts-1.rst, f12d20d |
| static IR drop | 3% per rail | not measured | |
| idle power | at most 15% of full load | not measured on a final netlist; 2.9% on the r2 placement without a clock tree (`make power`), which says little | runs r2 |
| 90 Hz power | at most 70% of full load | not measured on a final netlist; 58.7% on the r2 placement (`make power`) | runs r2 |
| line and branch coverage | at least 90% each, over all bench runs | 98.9% of lines, 97.5% of branches (signoff coverage) | 025097b |
| global routing | no overflow | no overflow, 25% of the routing resource used | runs r4, 025097b |
| sign-off | SIGNOFF PASS | not run beyond lock, design, bench, coverage, mutants and the early checks (all pass) | |


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `atw_pkg.sv` holds the shared types |
| `model/` | bit-exact Python reference model; `python3 -m model.make_cases` writes `tests/cases/` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/cases/` | generated test cases (config writes, poses, expected pixels) |
| `tests/model/` | self tests of the model, including the SRT selection-table check |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) with the shared interface part |
| `flow/` | OpenROAD-flow-scripts configuration and our own Tcl hooks |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, Python 3 and
the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS`
counts as signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls.


| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants under `signoff`, the model self tests, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | the later stages; `make orfs-TARGET` passes any other ORFS target, such as `orfs-do-cts` to rerun one stage alone |
| `make signoff` | builds the variant `release` to GDS, runs `signoff` on it and then the project's own checks |
| `make scan-flush` | shifts a pattern through the four scan chains of the routed netlist in mode shift |
| `make reset-xcheck` | four-state Icarus simulation of the synthesized netlist: no control output is X or Z after reset |
| `make pixel-path` | measures the pixel path on a window hit in an RTL simulation, against 18 cycles |
| `python3 -m tests.model.selftest` | model self tests |

## Open items

- Timing at placement (run r5: WNS -161 ps, `runs/place-4.rst`). The tile setup, grid,
  predictor, frame controller and the scan output stitch hold the worst paths.
- The clock tree spreads 157 ps of insertion delay against the 80 ps target
  (`runs/cts-1.rst`); the tree builder balances the gated nets with delay chains, and
  the spread turns into hold repair on the scan shift paths. Our own trunk to the local
  gates is the next work.
- No run has reached detailed routing, so GDS, the whole `signoff` run in both modes,
  the scan flush and power on the final netlist, IR drop, DRC and LVS are not run, and
  signoff/pending lists nothing for them yet. RTL freeze is not declared.
- Mutants passed 27 of 30 and 18 of 20 at 025097b; the RTL has changed since, and the
  current figures are those of the last CI run.
- The bench's twelve runs take about 63 to 67 s together, over the 40 s the sign-off
  tool advises for gate-level simulation and mutants. The power check's gate-level
  build takes about 43 minutes.
- The power check counts toggles (Verilator's toggle coverage) rather than tracing,
  because tracing this bench stops Verilator 5.046 with an internal error; every pin
  then gets a duty of 0.5.
- The four-state reset check reads the synthesized netlist only, since Icarus does
  not read the RTL (`inside` expressions in the grid unit).
- After stitching, `scan_out` follows an unreset flop, so it is left out of the reset
  check on stitched netlists (`RESET_OPTIONS=--stitched`).
- The planned size is corrected to about 140,000 cells (`runs/synth-1.rst`).
