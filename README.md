# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

<img src="runs/route-release.png" alt="routed layout of the release run" width="480">

**Status: not signed off.** The best routed layout is still that of the release run
(`release_eco`, 6a5085a): a whole sign-off on it ended `SIGNOFF OPEN`, with 22 checks
passed and rtl, routing, slack, clocks and electrical open under their pending rows
(`runs/route-3.rst`, `runs/signoff-2.rst`). The table below gives its figures.

Since then the closure work has changed, each with its record in `runs/`:

- the outline is the frozen 305.64 x 205.20 um die, held by the floorplan check
  (the specification's Floorplan section), and the vertex macros stand 2.16 um apart,
  which removes the one spacing violation the router left at their junction;
- the row clock gates of each source window open on the row select, which takes the
  predictor's write decision off 64 gate enables (`runs/rtl-2.rst`); a per-pair hit
  check was tried and withdrawn for its wire, so the pair mask broadcast into `hit`
  is open again;
- the clock tree is a designed trunk with the tree builder's trees below it
  (`runs/cts-4.rst`, the specification's Clock tree section);
- global-route repair ends on fresh global routes, since repair judged on incremental
  routes read about 80 ps better than a fresh route of the same netlist, which is most
  of the gap between the release run's global route and its routed layout
  (`runs/route-4.rst`);
- `make views` builds the integration views, and `doc/integration.rst` holds the
  integration notes.

None of these has yet been through detailed routing and a whole sign-off. Run r14
(f84bf36, flow b7169d9) carried them through global route: no overflow, and on a fresh
route setup -79.9 ps (the pair mask broadcast into `hit`), hold -33.9 ps and TNS
-4.45 ns (`runs/route-5.rst`); its saved stages let `make signoff` go on from detailed
routing. Skew, setup, hold,
slew and the rtl check stay open, and signoff/pending lists every open item with its
figure and cause.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | not met: routed and extracted, after the threshold-voltage ECO, setup -37.9 ps at SS (14 endpoints, TNS -0.158 ns), hold -8.4 ps at FF (81 endpoints), TT and SS hold met (signoff slack) | release_eco, 6a5085a (`runs/signoff-2.rst`) |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 (signoff goals) | release_eco sign-off, RTL 7f256cd |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | 033043a (`runs/signoff-2.rst`) |
| starting utilization | 54% | 54% after detailed placement (32,383 um2 in a core of 301.32 x 200.88 um); 58.3% routed, fill left out (`make design-figures`) | release run; release_eco |
| SLVT share | at most 35% of cells | 7.2% of 141,375 cells, routed, after the ECO (`make design-figures`) | release_eco, 033043a |
| flops behind clock gates | at least 90% | 99.3%, 25,021 of 25,193, routed (`make design-figures`) | release_eco, 033043a |
| signal layers | M2 to M7, M8 and M9 power | routed on M2 to M7, no wire or via outside (`make check-routed`) | release_eco, 033043a |
| clock skew | 80 ps | not met: 128.7 ps at SS, 96.5 at TT, 96.0 at FF, both modes, routed and extracted (`make skew`); pclk 22.8 to 37.3 ps | release_eco, 033043a (`runs/signoff-2.rst`) |
| static IR drop | 3% per rail | 1.72% on VDD, 1.77% on VSS (signoff ir, fed over the 14 M9 pin shapes of each rail) | release_eco sign-off |
| idle power | at most 15% of full load | 4.1% (1.84 of 45.02 mW standard cells, TT, routed and extracted, bench activity; `make power`) | release_eco (`runs/signoff-2.rst`) |
| 90 Hz power | at most 70% of full load | 51.9% (23.36 of 45.02 mW), same run | release_eco (`runs/signoff-2.rst`) |
| line and branch coverage | at least 90% each, over all bench runs | signoff coverage passed (98.9% of lines, 96.9% of branches on r10's run; the RTL and bench are unchanged since) | release_eco sign-off, RTL 7f256cd |
| global routing | no overflow | no overflow, 27.2% of the routing resource used; setup -43.6 ps, TNS -0.063 ns and hold +1.85 ps after repair on global-route parasitics | release run, 7151f4d (`runs/route-3.rst`) |
| detailed routing | no violations | not met: 1 violation (M4 spacing at the lane 0 vertex store) after 20 router iterations, 1 h 39 min on 14 threads; the sign-off's routing check finds the same one | release run, 7151f4d (`runs/route-3.rst`) |
| sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 22 passed (size, placement, structure, bench, design, equiv, crossings, coverage, mutants, grid, lvs, parasitics, corners, gatesim, power, macros, drc, ir, exceptions, constrained, sdc, goals); open rtl, routing, slack, clocks, electrical, each under its pending row | release_eco, 6fbe6eb (`runs/signoff-2.rst`) |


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
| `doc/` | specification (`plan.rst`), interface, integration notes (`integration.rst`), design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, Python 3,
jemalloc (Debian's `libjemalloc2`, which the detailed router runs with; `runs/route-6.rst`)
and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS`
counts as signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls. It took 814 s on the last CI run
on this kind of machine, against the aim of 20 minutes. The model self tests and the
bench with assertions (twelve runs, about 145 s on eight threads) run first. Then two
parts run side by side on separate cores: the sign-off groups lock, design, bench,
coverage and mutants (six jobs on seven cores, mutants the longest), and the flow from
synthesis (about 4 minutes) through global placement with the floorplan check and
`signoff --early` on eight cores. The bench runs twice, once built with the RTL's
assertions on and once under the sign-off command, which leaves them off. We kept both
and left CI as it is.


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
| `make skew`, `make design-figures`, `make check-routed` | the project's own checks on the final layout: clock skew at each corner and mode (with arrival percentiles), utilization, SLVT share and gated flops, and the routed layers |
| `make power` | standard-cell power at TT on the final layout with the activity of the bench runs `workload`, `load90` and `idle`; writes each run's SAIF, toggle counts and `report.txt` (window, cycles, figure, ratio to full load) to `build/flow/power/VARIANT` (the specification's Power section) |
| `make views` | from the signed-off layout (`SIGNOFF_LAYOUT` with sign-off's `SIGNOFF_OUT`) into `build/views/LAYOUT/`: the flow's GDS, the final netlist without and with power pins, the abstract LEF, Liberty models at SS and FF in mode func, sign-off's SPEF at SS, TT and FF, and an SDC for each of func and shift; reads each view back and fails on a missing input, on a layout other than the one sign-off judged, or on a view not written or failing its check (`doc/integration.rst`) |
| `make bench-assert` | builds the top-level bench and RTL in Verilator with `--assert` and runs its twelve runs; fails on an assertion, `BENCH FAIL`, an error or a run without `BENCH PASS` (`runs/assert-1.rst`) |
| `python3 -m tests.model.selftest` | model self tests |

## RTL freeze

The RTL was frozen at commit 7f256cd, the RTL of runs r6. A later change needs a reason
from a report, a review or a failing test, written in its commit and in `runs/`. One
has landed since: each source window's row clock gates open on the row select
(09d2d10, f84bf36), for the setup paths of the release layout (`runs/rtl-2.rst`).

## Open items

Each is in signoff/pending (sign-off items) or below (the project's own targets).

- Detailed routing left one violation on the release layout: an M4 spacing between
  the access wire of the lane 1 vertex store's lowest pin and the lane 0 vertex store,
  which abutted it (`runs/route-3.rst`). The vertex macros now stand 2.16 um apart,
  which no routed layout has shown yet. The router needs up to 49 GB on 14 threads, the whole
  machine with swap files made by hand (24 and 16 GB; the flow makes no swap itself;
  up to 17 GB in swap on the release run). The release run's route took 1 h 39 min:
  46,386, 7,130, 4,960, 106 and 2 violations after the first five iterations.
- The timing and electrical misses of the release layout (`runs/signoff-2.rst`):
  setup -37.9 ps at SS on 14 endpoints, where a broadcast of lane 1's interp request
  runs through a hold buffer and three wire buffers that each drive 25 to 33 loads;
  hold -8.4 ps at FF on 81 endpoints into the output buffer's slots, whose gates the
  tree clocks about 96 ps after the launching filter flops; 470 clock pins over the
  60 ps bar at TT on leaf clock nets that the router detoured in lane 1's fill buffer
  (136 um of wire for a 16-sink net spanning 10.4 x 1.9 um); 457 pins over the 320 ps
  slew limit at SS and one output over its capacitance limit. Global route had read
  -43.6 ps of setup and +1.85 ps of hold; routed and extracted, before the ECO, the
  layout read -117.2 ps and -8.4 ps. The threshold-voltage ECO (`make eco
  ECO_MODE=vt`, in `make signoff`) took setup to -37.9 ps without touching a wire
  (`runs/eco-2.rst`). What is left needs cells added or resized after routing, with
  the changed nets routed again: `make eco` in its full mode does that, but its
  incremental global route had not ended after 69 minutes on two CPUs on r10
  (`runs/eco-1.rst`), and it has not run on the release layout. Clock nets have no
  routing rule or priority of their own.
- The sign-off's rtl check found 2,094 of 25,354 registers whose next state differs from
  the RTL on r10, and 4 vertex-store write-data bits. Unit proofs found no difference
  in function: synthesis had packed array words side by side, recoded state machines
  and merged equal registers, so the check paired registers with the wrong RTL bits
  (`runs/rtl-1.rst`). A synthesis that keeps names and state codes removed most of
  them in unit proofs, but its placement missed setup by 115.8 ps against 1.1, so it
  was withdrawn. Taken apart (`runs/rtl-2.rst`), either part alone costs little after
  placement and the two together again could not be repaired; `-nofsm` alone left the
  check at 2,087 mismatches, so the flow's synthesis is unchanged.
- The clock tree misses the 80 ps skew target: 128.7 ps at SS on the release layout
  (`make skew`), after three attempts on the tree (`runs/cts-1.rst` to `cts-3.rst`)
  and a designed trunk whose routed figure is not yet known (`runs/cts-4.rst`),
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
- `make signoff` reached GDS and a whole sign-off for the first time in the release
  run (`runs/route-3.rst`, `runs/signoff-2.rst`). Its flow stages ran at 7151f4d by
  `make flow-finish`, and `make signoff` at 6a5085a kept them by their stamps, ran the
  ECO and the sign-off; the project's checks in `make signoff` were stopped, since the
  same checks had run beside the sign-off on the same layout. A first ECO (f07ef96)
  destroyed the wires of the 506 nets on its swapped cells, which sign-off found as
  opens; the sign-off run on it was stopped and the ECO mended (6a5085a).
- The pending rows were rewritten from the release_eco run (6fbe6eb), and the second
  whole run found every open item under them. `runs/signoff.csv` now holds that run's
  figures (written by `--record`), so the next run's record check compares with the
  release_eco layout rather than r10.
- Mutants (signoff mutants on r10's run): 29 of 30 and 18 of 20 caught; the release_eco
  run's mutants check passed with the same three survivors. They give the same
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
