# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

![placement](runs/place.png)

![routed layout of run r10, with the router's violations in white](runs/route-r10.png)

**Status: not signed off.** The RTL, the testbench, the whole flow to GDS and the
project's own checks are in place, and RTL freeze is declared (below). Run r10 went
through detailed routing, fill and GDS, and the whole sign-off ran on it in both modes:
`SIGNOFF FAIL`, with 19 checks passed and rtl, structure, crossings, routing, drc,
lvs, slack, clocks and electrical failed (`runs/signoff-1.rst`). The route had only two
router iterations (11,289 violations left, `runs/route-1.rst`), and the layout misses
follow from that: shorts, detoured nets that weak cells drive, and clock-slew and hold
misses in the fill buffer. Structure and crossings failed on configuration entries,
since mended. The clock tree misses the 80 ps skew target (133 ps at SS, routed).
signoff/pending lists every open item with its figure and cause.

Since r10 the flow repairs slew, setup and hold on the global route, keeps M2 and M3
freer for pin access and removes clock buffers that drive nothing. On r10's tree the
global route then read -21.7 ps of setup instead of -153.5, and the router's first two
iterations left 45,750 and 7,054 violations instead of 61,129 and 11,289 (run r11,
`runs/route-2.rst`). The causes of the rtl check's mismatches are in `runs/rtl-1.rst`,
and `make eco` (`runs/eco-1.rst`) repairs a routed layout. `make signoff` keeps each
flow stage whose inputs are unchanged, so a release run can go on across working days;
the first one has not reached GDS.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | not met: routed and extracted, setup -211 ps at SS (2,072 endpoints, TNS -83.7 ns), hold -45.7 ps at FF (563 endpoints), -35.8 at TT, -23.7 at SS (signoff slack); after the tree with placement parasitics -39 ps | run r10, 2fb02f9 (`runs/signoff-1.rst`, `runs/cts-3.rst`) |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 (signoff goals) | run r10 sign-off, RTL 7f256cd |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | 3371f3e |
| starting utilization | 54% | 54% after detailed placement (32,383 um2 in a core of 301.32 x 200.88 um); 58.1% routed, fill left out (`make design-figures`) | runs r6 and r10 |
| SLVT share | at most 35% of cells | 7.0% of 140,312 cells, routed (`make design-figures`) | run r10, 3371f3e |
| flops behind clock gates | at least 90% | 99.3%, 25,021 of 25,193, routed (`make design-figures`) | run r10, 3371f3e |
| signal layers | M2 to M7, M8 and M9 power | routed on M2 to M7, no wire or via outside (`make check-routed`) | run r10, 3371f3e |
| clock skew | 80 ps | not met: 133.4 ps at SS, 111.7 at TT, 99.7 at FF, both modes, routed and extracted (`make skew`); pclk 25 to 37 ps | run r10, 3371f3e (`runs/signoff-1.rst`) |
| static IR drop | 3% per rail | 1.85% on VDD and VSS (signoff ir, fed over the 14 M9 pin shapes of each rail) | run r10 sign-off |
| idle power | at most 15% of full load | 4.9% (2.25 of 45.79 mW standard cells, TT, routed and extracted, bench activity; `make power`) | run r10 (`runs/signoff-1.rst`) |
| 90 Hz power | at most 70% of full load | 52.3% (23.97 of 45.79 mW), same run | run r10 (`runs/signoff-1.rst`) |
| line and branch coverage | at least 90% each, over all bench runs | 98.9% of lines, 96.9% of branches (signoff coverage) | run r10 sign-off, RTL 7f256cd |
| global routing | no overflow | no overflow, 27.3% of the routing resource used; setup -21.7 ps, TNS -0.25 ns and hold -12.1 ps after repair on global-route parasitics | run r11, 09ea993 (`runs/route-2.rst`) |
| detailed routing | no violations | not met: 11,289 violations after two router iterations; sign-off counts 9,579 | run r10, 2fb02f9 (`runs/route-1.rst`) |
| sign-off | SIGNOFF PASS | `SIGNOFF FAIL`: 19 passed (lock, size, design, placement, bench, coverage, equiv, grid, mutants, gatesim, parasitics, corners, power, macros, ir, exceptions, constrained, sdc, goals); failed rtl, structure, crossings, routing, drc, lvs, slack, clocks, electrical | run r10, 2fb02f9 (`runs/signoff-1.rst`) |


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
| `make ci` | the test command: lock, design, bench and mutants under `signoff`, the model self tests, the bench with assertions on, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | the later stages; `make orfs-TARGET` passes any other ORFS target, such as `orfs-do-cts` to rerun one stage alone |
| `make route-part` | detailed routing of `ROUTE_PART_ITER` router iterations, saved as `5_2_route_part.odb` (from an earlier part's database if there is one, which at full size stopped with DRT-1231, else from the global route); it writes `5_2_route.odb` when no violation is left, or with `ROUTE_PART_LAST=1` whatever is left; then `make orfs-do-5_3_fillcell` and on |
| `make eco` | repair after routing (`flow/eco.tcl`): from a routed variant's `6_final.odb` with the sign-off's SPEF, removes fill and the clock buffers that drive nothing, repairs slew, setup and hold, routes the change incrementally and writes `6_1_fill.odb` of the variant `ECO_VARIANT`; then `make orfs-do-6_report orfs-do-gds VARIANT=...` (`runs/eco-1.rst`). With `ECO_MODE=vt` it only swaps cells on failing setup paths to another threshold voltage, in place, keeps every wire and the fill, and stops if any cell was added, moved, reconnected or took a master of another layout (`runs/eco-2.rst`) |
| `make flow-STAGE` | the flow up to STAGE (synth, floorplan, place, cts, grt, route, finish); a stage whose inputs have the same content as when it last ran is kept, and the first changed one and all after it run again |
| `make signoff` | builds the variant `release` to GDS through `make flow-finish` on 14 threads, runs the threshold-voltage ECO on it into the variant `release_eco` (`scripts/eco_stage.sh`, `SIGNOFF_ECO_MODE=vt`; `none` leaves it out), runs `signoff` on that layout (a run on unchanged inputs is kept, with its log beside `build/signoff/full`) and then the project's own checks; a run stopped part way goes on from its last finished stage |
| `make scan-flush` | shifts a pattern through the four scan chains of the routed netlist in mode shift |
| `make reset-xcheck` | four-state Icarus simulation of the synthesized netlist: no control output is X or Z after reset |
| `make pixel-path` | measures the pixel path on a window hit in an RTL simulation, against 18 cycles |
| `make bench-assert` | builds the top-level bench and RTL in Verilator with `--assert` and runs its twelve runs; fails on an assertion, `BENCH FAIL`, an error or a run without `BENCH PASS` (`runs/assert-1.rst`) |
| `python3 -m tests.model.selftest` | model self tests |

## RTL freeze

The RTL is frozen at commit 7f256cd, the RTL of runs r6. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit and in `runs/`.

## Open items

Each is in signoff/pending (sign-off items) or below (the project's own targets).

- Detailed routing is not finished. It needs about 48 GB on 15 threads, the whole
  machine with a swap file made by hand (24 GB, and 16 GB more added while r10's route
  ran; the flow makes no swap itself). Iteration 0 takes 55 minutes and leaves 61,129
  violations, iteration 1 74 minutes and 11,289. A further part restarts the router at
  iteration 0 and, at full size, stopped with DRT-1231 (pins without access points),
  so a clean route needs one run of several more iterations (`runs/route-1.rst`). Most
  violations lie in two bands above and below the macro row at the right and in the
  middle; cell density alone does not explain them. With M2 and M3 kept freer, r11's
  first two iterations left 45,750 and 7,054 (`runs/route-2.rst`). The route stage of
  the release run stops after iteration 20 whatever is left.
- The timing and electrical misses of r10 point to that route, as far as their worst
  paths were read: setup -211 ps at SS
  where weak cells drive nets the router detoured (28.6 fF for a 16 um connection on
  the worst path), hold -45.7 ps at FF, 660 clock pins over the 60 ps clock-slew bar
  at TT and 2,362 pins over Liberty's slew limit at SS. r10 had no repair after the
  tree. The flow now repairs slew, setup and hold on the global route
  (`flow/grt_repair.tcl`): on r10's tree that took setup from -170 to -21.7 ps and
  hold from -43.6 to -12.1 ps at global route (run r11, `runs/route-2.rst`). `make eco`
  repairs the routed database; on r10 only its repair part has run, and its
  incremental global route had not ended after 69 minutes on two CPUs
  (`runs/eco-1.rst`).
- The sign-off's rtl check found 2,094 of 25,354 registers whose next state differs from
  the RTL on r10, and 4 vertex-store write-data bits. Unit proofs found no difference
  in function: synthesis had packed array words side by side, recoded state machines
  and merged equal registers, so the check paired registers with the wrong RTL bits
  (`runs/rtl-1.rst`). A synthesis that keeps names and state codes removed most of
  them in unit proofs, but its placement missed setup by 115.8 ps against 1.1, so it
  was withdrawn; the cause of that loss is not found.
- The clock tree misses the 80 ps skew target: 133.4 ps at SS on the routed layout
  (`make skew`), after three attempts on the tree (`runs/cts-1.rst` to `cts-3.rst`),
  so it stays listed with that figure while the work goes on from the best layout. The
  tree builder balances the gated and free branches with delay-buffer chains and left
  257 ps on r6's placement; our balance step brings groups of registers to one arrival
  (`runs/cts-3.rst`). What remains: the fill root gate's own sinks behind 10 to 17
  levels of the builder's buffers, the output buffer's sixteen slot gates about 60 ps
  late (no early net near them), the root's 164 registers behind 28 levels, and the
  macros clocked 30 ps ahead of their launching flops by design.
- Hold repair to a margin of 10 ps added 6,104 buffers on r10 (19,948 at 20 ps on r7);
  the routed layout misses hold, as above.
- After detailed placement the worst path is the core reset synchronizer into the
  output buffer's data (-40 ps on r6). The output buffer has no reset copy of its own.
- 128 clock buffers drive nothing on r10 (95 of them from our balance step, the rest
  from the tree builder). They are why 2,091 drivers have no parasitics, together with
  the tree builder's dummy loads; the power check counts only drivers with loads
  against its 1% bar. `flow/clock_cleanup.tcl` now removes them after the tree, with
  the balance chains behind them (224 buffers on r10's tree).
- `make signoff` has not yet reached GDS. Its first run from a clean variant (flow of
  178d740, 14 threads) was stopped during global routing. Its stages up to the clock
  tree are stamped (setup -1.1 ps after placement, as r10's; -34.0 ps, TNS -0.18 ns
  and hold +10 ps after the tree, placement parasitics), and the next run goes on from
  there; detailed routing alone is expected to take most of a working day.
- The pending rows were written after the whole run and have not yet been through a
  whole run of their own; structure and crossings were mended in the configuration and
  passed alone with `--only` on the same layout.
- Mutants (signoff mutants on r10's run): 29 of 30 and 18 of 20 caught. Three survivors give the same
  behaviour at the ports as the RTL, as far as we can see, and no bench check catches
  them: the lane 1 vertex store's `ram_ce` stuck at 1 (the macro repeats its last
  operation), the reset term dropped from one window row's gate enable (the frame-start
  clear wipes the row first), and the predictor's pair comparison loaded in every walk
  cycle (its inputs are stable while it is used).
- The bench's twelve runs take about 62 s together, over the 40 s the sign-off tool
  advises for gate-level simulation and mutants. The power check's gate-level build
  takes about 43 minutes.
- The bench's assertions are not enabled in the sign-off bench build, so the RTL's
  assertions go unchecked in its bench, mutant and coverage runs. `make bench-assert`,
  which `make ci` runs, builds the same bench with them on; all twelve runs pass
  (`runs/assert-1.rst`).
- The power check counts toggles (Verilator's toggle coverage) rather than tracing,
  because tracing this bench stops Verilator 5.046 with an internal error; every pin
  then gets a duty of 0.5.
- The four-state reset check reads the synthesized netlist only, since Icarus does
  not read the RTL (`inside` expressions in the grid unit).
- After stitching, `scan_out` follows an unreset flop, so it is left out of the reset
  check on stitched netlists (`RESET_OPTIONS=--stitched`).
- The planned size is corrected to about 140,000 cells (`runs/synth-1.rst`).
