# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

<img src="runs/route-r14.png" alt="routed layout of run r14" width="480">

**Status: not signed off.** The newest whole run is r14: `make signoff` at f84bf36
(flow b7169d9 with the router's allocator change, bdd56d7) to GDS, the
threshold-voltage ECO, a whole sign-off and the project's own checks
(`runs/route-5.rst`, `runs/route-6.rst`). It ended `SIGNOFF FAIL`: 20 checks passed;
slack, clocks and electrical open under their pending rows; rtl and routing failed
only on stale pending rows, since the vertex stores' macro inputs now match the RTL and
the layout routed with no violation (518 registers of the rtl check stay open);
grid and ir failed on the clock trunk's 36 cells, whose supply pins were never tied
(fixed in the flow since, 9df0041); record failed because setup moved. The table
below gives r14's figures, and the release layout's (`release_eco`, 6a5085a,
`runs/signoff-2.rst`) where it did better: setup -37.9 against -62.0 ps, hold -8.4
against -26.8 ps.

Since the release layout the closure work has changed, each with its record in `runs/`:

- the outline is the frozen 305.64 x 205.20 um die, held by the floorplan check
  (the specification's Floorplan section), and the vertex macros stand 2.16 um apart:
  r14 routed with no violation after router iterations 0 to 7;
- the row clock gates of each source window open on the row select, which takes the
  predictor's write decision off 64 gate enables (`runs/rtl-2.rst`); a per-pair hit
  check was tried and withdrawn for its wire, so the pair mask broadcast into `hit`
  is open and is r14's worst path;
- the clock tree is a designed trunk with the tree builder's trees below it
  (`runs/cts-4.rst`, the specification's Clock tree section); routed, its skew is
  123.7, 121.3 and 123.3 ps at SS, TT and FF against the release layout's 128.7, 96.5
  and 96.0 ps, so it is better at SS only;
- global-route repair ends on fresh global routes (`runs/route-4.rst`); on r14 the
  routed layout still read 74 ps worse than the fresh route on its worst paths, in the
  pair mask broadcast's wires (`runs/route-6.rst`);
- the detailed router runs with jemalloc and with its full rip-up iterations in workers
  of 14 global-route cells, which took one such iteration's peak from 46.3 to 26.2 GB;
  r14 routed that way peaked at 32.5 GB with no violation left (`runs/route-6.rst`);
- the project's own checks run beside the sign-off command in `make signoff`;
- the scan outputs carry the specification's 6 fF load in the constraints and the
  sign-off configuration (4 fF on r14 and the release layout);
- `make views` builds the integration views, and `doc/integration.rst` holds the
  integration notes.

Skew, setup, hold, slew and the rtl check stay open, and signoff/pending lists every
open item with its figure and cause.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | not met: routed and extracted, after the threshold-voltage ECO, setup -62.0 ps at SS (20 endpoints, TNS -0.232 ns), hold -26.8 ps at FF (96 endpoints), -11.6 at SS, -9.5 at TT (signoff slack). The release layout did better: setup -37.9 ps, hold -8.4 ps at FF only | r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`); release_eco, 6a5085a (`runs/signoff-2.rst`) |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 (signoff goals) | r14 sign-off, RTL f84bf36 |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | r14's `make signoff`, f84bf36 |
| starting utilization | 54% | 54% after detailed placement (release run, 32,383 um2 in a core of 301.32 x 200.88 um); 58.8% routed, fill left out (`make design-figures`) | release run; r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| SLVT share | at most 35% of cells | 6.1%, 9,008 of 146,969 cells, routed, after the ECO (`make design-figures`) | r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| flops behind clock gates | at least 90% | 99.3%, 25,021 of 25,193, routed (`make design-figures`) | r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| signal layers | M2 to M7, M8 and M9 power | routed on M2 to M7 on the release layout (`make check-routed`); on r14 the check failed on the clock trunk's 72 untied supply pins (fixed in the flow since) | release_eco, 033043a; r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| clock skew | 80 ps | not met: 123.7 ps at SS, 121.3 at TT, 123.3 at FF, both modes, routed and extracted (`make skew`; at SS the 5th to 95th percentile of arrivals span 74 ps); pclk 26.1 to 44.4 ps. The release layout read 128.7 ps at SS, 96.5 at TT | r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| static IR drop | 3% per rail | 1.72% on VDD, 1.77% on VSS on the release layout (signoff ir, fed over the 14 M9 pin shapes of each rail); on r14 the check stopped on the clock trunk's untied cells | release_eco sign-off; r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| idle power | at most 15% of full load | 4.1% (1.83 of 44.25 mW standard cells, TT, routed and extracted, bench activity; `make power`) | r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| 90 Hz power | at most 70% of full load | 52.9% (23.39 of 44.25 mW), same run | r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`) |
| line and branch coverage | at least 90% each, over all bench runs | signoff coverage passed (98.9% of lines, 96.9% of branches on r10's run; the bench is unchanged since) | r14 sign-off |
| global routing | no overflow | no overflow; on a fresh global route after repair, setup -79.9 ps, TNS -4.45 ns, hold -33.9 ps | r14, flow b7169d9 (`runs/route-5.rst`) |
| detailed routing | no violations | met: no violation after router iterations 0 to 7, 1 h 38 min on 14 threads; the sign-off's routing check finds none. The router's peak was 46.9 GB, with up to 750 MB of the machine in swap | r14, flow bdd56d7 (`runs/route-6.rst`) |
| sign-off | SIGNOFF PASS | `SIGNOFF FAIL`: 20 passed; open slack, clocks, electrical; failed rtl and routing on stale pending rows, grid and ir on the trunk's untied supply pins, record on the moved setup slack. The release layout's run ended `SIGNOFF OPEN` with 22 passed | r14 `release_eco`, f84bf36, flow bdd56d7 (`runs/route-6.rst`); release_eco, 6fbe6eb (`runs/signoff-2.rst`) |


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
| `make signoff` | builds the variant `release` to GDS through `make flow-finish` on 14 threads, runs the threshold-voltage ECO on it into the variant `release_eco` (`scripts/eco_stage.sh`, `SIGNOFF_ECO_MODE=vt`; `none` leaves it out), runs `signoff` on that layout (a run on unchanged inputs is kept, with its log beside `build/signoff/full`) and the project's own checks beside it on cores 8 to 14; a run stopped part way goes on from its last finished stage |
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

- Detailed routing: r14 routed with no violation (the vertex stores 2.16 um apart), but
  the router's full rip-up iterations peaked at 46.9 GB and put up to 750 MB of the
  machine in swap, with jemalloc already in place. Each such iteration holds a batch of
  every fourth worker of the die with a 2 um margin round each; the flow now runs the
  router's own schedule step by step with those iterations in workers of 14 cells,
  which took one of them from 46.3 to 26.2 GB; a whole route of r14's global route
  that way peaked at 32.5 GB and ended with no violation (`runs/route-6.rst`).
  `make signoff` from an empty build folder on a machine without swap has not been
  run yet.
- The timing and electrical misses of r14 (`runs/route-6.rst`): setup -62.0 ps at SS
  on 20 endpoints, the pair mask broadcast of lane 1's request into the window's `hit`
  register through four BUFx16f wire buffers of 24 to 30 loads each; routed and
  extracted it reads 74 ps slower than on a fresh global route, most of it in the
  broadcast's wires, and global-route repair carries no margin for that. Hold -26.8 ps
  at FF on 96 endpoints (fill-buffer data into the window banks' write registers,
  whose macros need 50 ps of hold, and row state into scan inputs); 335 clock pins over
  the 60 ps bar at TT in lane 1's fill-buffer entries, on BUFx12f leaf nets whose sinks
  spread over up to 38 x 7 um; 714 pins over the 320 ps slew limit at SS. The
  threshold-voltage ECO took setup from -153.5 to -62.0 ps without touching a wire.
  What is left needs cells added or resized after routing, with the changed nets routed
  again: `make eco` in its full mode does that, but its incremental global route had
  not ended after 69 minutes on two CPUs on r10 (`runs/eco-1.rst`), and it has not run
  at full size since. Clock nets have no routing rule or priority of their own.
- The sign-off's rtl check finds 518 of 25,959 registers whose next state differs from
  the RTL on r14 (2,094 of 25,354 on the release layout): 494 are the two filters'
  packed carry and candidate words, 24 have no partner, and 17 more are undecided. Unit
  proofs had found no difference in function on r10: synthesis packs array words side
  by side and merges equal registers, so the check pairs registers with the wrong RTL
  bits (`runs/rtl-1.rst`). A synthesis that keeps names and state codes removed most
  of them in unit proofs, but its placement missed setup by 115.8 ps against 1.1, so it
  was withdrawn. Taken apart (`runs/rtl-2.rst`), either part alone costs little after
  placement and the two together again could not be repaired; `-nofsm` alone left the
  check at 2,087 mismatches on its trial, so the flow's synthesis is unchanged. No
  proof stands in for the remaining registers yet.
- The clock tree misses the 80 ps skew target: 123.7 ps at SS, 121.3 at TT and 123.3
  at FF on r14's routed layout with the designed trunk (`make skew`; 5th to 95th
  percentile 74 ps at SS, the latest 5% of sinks 58 to 86 ps behind the median),
  against 128.7, 96.5 and 96.0 ps on the release layout after three attempts on the
  builder's tree (`runs/cts-1.rst` to `cts-3.rst`, `runs/cts-4.rst`). It stays listed
  with that figure while the work goes on. What remains: the balance step pads groups
  to the 75th percentile of their arrivals while the trunk's trim aims 24 ps lower, the
  fill root gate's enable register is clocked about 350 ps after the root gates, and
  the macros are clocked 30 ps ahead of their launching flops by design.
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
