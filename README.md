# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

![placement](runs/place.png)

**Status: not signed off.** The RTL, the testbench, the flow through the clock tree and
global routing, and the project's own checks are in place, and RTL freeze is declared
(below). Timing after detailed placement meets the 5% bar (run r6). A clock balance step
of our own after the tree builder (`flow/clock_balance.tcl`) took the spread of the
clock sinks at SS from 257 ps to 89 to 125 ps in trials on r6's placement, before
repair, and run r10 reads 130 ps after repair, so the 80 ps target is not met yet
(`runs/cts-3.rst`). Hold repair on r10 added 6,104 buffers, against 21,060 on r6. Detailed routing, GDS and a whole sign-off
run are still open: no run has finished detailed routing, which takes four hours or
more at this size and now runs in parts that each save their database
(`make route-part`).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | after detailed placement WNS -40.4 ps, TNS -1.1 ns, ideal clocks, within the -47 ps bar; after the tree and repair -39 ps setup (TNS -0.17 ns), hold met to the 10 ps margin as the flow reports it, not met | runs r6 and r10, 3987d0b and 5b6a4a3 (`runs/place-5.rst`, `runs/cts-3.rst`) |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 | bench `test=workload`, 065df76 |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | d9b8aa2 |
| starting utilization | 54% | 54% after detailed placement (32,383 um2 in a core of 301.32 x 200.88 um) | runs r6, 3987d0b |
| SLVT share | at most 35% of cells | 7.3% after the tree (`make design-figures`) | runs r4, 025097b |
| flops behind clock gates | at least 90% | 99.4% (`make design-figures`) | runs r4, 025097b |
| signal layers | M2 to M7, M8 and M9 power | set in the flow (MAX_ROUTING_LAYER = M7, grid to M9); not routed yet | fa0ae34 |
| clock skew | 80 ps | not met: 129.7 ps at SS, 133.5 at TT, 142.4 at FF with placement parasitics (`make skew`); pclk 43 to 54 ps | run r10, 5b6a4a3 (`runs/cts-3.rst`) |
| static IR drop | 3% per rail | not measured | |
| idle power | at most 15% of full load | not measured on a final netlist; 2.9% on the r2 placement without a clock tree (`make power`), which says little | runs r2 |
| 90 Hz power | at most 70% of full load | not measured on a final netlist; 58.7% on the r2 placement (`make power`) | runs r2 |
| line and branch coverage | at least 90% each, over all bench runs | 98.9% of lines, 96.9% of branches (signoff coverage) | 0f47be4 |
| global routing | no overflow | no overflow, 25.6% of the routing resource used | run r10, 5b6a4a3 |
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
| `make route-part` | detailed routing in parts of `ROUTE_PART_ITER` router iterations, each saved; repeat until it writes `5_2_route.odb`, then `make orfs-do-5_3_fillcell` and on |
| `make signoff` | builds the variant `release` to GDS, runs `signoff` on it and then the project's own checks |
| `make scan-flush` | shifts a pattern through the four scan chains of the routed netlist in mode shift |
| `make reset-xcheck` | four-state Icarus simulation of the synthesized netlist: no control output is X or Z after reset |
| `make pixel-path` | measures the pixel path on a window hit in an RTL simulation, against 18 cycles |
| `python3 -m tests.model.selftest` | model self tests |

## RTL freeze

The RTL is frozen at commit 7f256cd, the RTL of runs r6. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit and in `runs/`.

## Open items

- The clock tree misses the 80 ps skew target. The tree builder balances the gated and
  free branches with delay-buffer chains and leaves the clock sinks 257 ps apart on
  r6's placement; our balance step brings groups of registers to one arrival and left
  89 to 125 ps in trials (84 ps over the registers alone with the committed step).
  Run r10 reads 130 ps at SS with `make skew` (`runs/cts-3.rst`). The output buffer's sixteen slot gates stay
  about 60 ps late: their trees take 125 ps from CLK to the registers and no early net
  lies near them. The macros are clocked 30 ps ahead of their launching flops, which
  counts in the figure. After the tree, setup misses by 38 ps (r7).
- Hold repair to a margin of 20 ps added 19,948 buffers on r7. With the balanced tree
  and a margin of 10 ps, r10 needed 6,104 and has 148,588 instances against r6's
  162,615. Whether 10 ps holds at sign-off is not known until a routed run.
- After detailed placement the worst path is the core reset synchronizer into the
  output buffer's data (-40 ps on r6). The output buffer has no reset copy of its own.
- Detailed routing of r6 (162,615 instances) needs about 48 GB, the whole machine: on
  14 threads without swap the kernel ended it, and with a 24 GB swap file made by hand
  its first pass ended at 60,355 violations after 66 to 78 minutes (`runs/route-1.rst`).
  The flow does not make swap itself. A whole detailed route takes four hours or more,
  and a stopped one keeps nothing, so `make route-part` runs it in saved parts. The first part of run r10 (one
  router iteration, 15 threads) left 43,198 violations after 56 minutes, peak 47.7 GB
  (`runs/route-1.rst`); no later part has run.
- No run has finished detailed routing, so GDS, the whole `signoff` run in both modes,
  the scan flush and power on the final netlist, IR drop, DRC and LVS are not run, and
  signoff/pending lists nothing for them yet.
- Mutants at 0f47be4: 29 of 30 and 17 of 20 caught. Three survivors give the same
  behaviour at the ports as the RTL, as far as we can see, and no bench check catches
  them: the lane 1 vertex store's `ram_ce` stuck at 1 (the macro repeats its last
  operation), the reset term dropped from one window row's gate enable (the frame-start
  clear wipes the row first), and the predictor's pair comparison loaded in every walk
  cycle (its inputs are stable while it is used).
- The bench's twelve runs take about 62 s together, over the 40 s the sign-off tool
  advises for gate-level simulation and mutants. The power check's gate-level build
  takes about 43 minutes.
- The bench's assertions are not enabled in the sign-off bench build, so the RTL's
  assertions go unchecked there.
- The power check counts toggles (Verilator's toggle coverage) rather than tracing,
  because tracing this bench stops Verilator 5.046 with an internal error; every pin
  then gets a duty of 0.5.
- The four-state reset check reads the synthesized netlist only, since Icarus does
  not read the RTL (`inside` expressions in the grid unit).
- After stitching, `scan_out` follows an unreset flop, so it is left out of the reset
  check on stitched netlists (`RESET_OPTIONS=--stitched`).
- The planned size is corrected to about 140,000 cells (`runs/synth-1.rst`).
