# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

<img src="runs/route-r15.png" alt="routed layout of closing run r15" width="480">

**Status: not signed off.** The repository's newest layout is closing run r15
(`runs/closing-1.rst`): `make signoff` from an empty build folder on a machine of 15
cores and 47 GiB without swap, with the RTL of 4a74c82 (the window's pair-mask copies)
and the flow after release 1.0 (timing-driven global placement, setup, slew and
capacitance margins, the tree builder without its obstruction-aware mode). It started
at a0a0492 and was stopped in its clock tree stage, whose balance step had made lane
1's interpolator gates up to 580 ps late; it went on at 40e5138, with that step fixed,
from the kept synthesis and placement. Setup is met: routed and extracted the layout
read +0.6 ps before the threshold-voltage ECO and +24.5 ps after it (6 swaps), and the
sign-off finds no setup miss at any corner. Detailed routing ended with no violation at
a router peak of 31.6 GB. The sign-off ended `SIGNOFF FAIL`: 23 checks passed; slack failed only on its setup pending row, which had nothing left under it (now removed), and record on figures that improved against `runs/signoff.csv` (release 1.0's); rtl, clocks and electrical stayed open under their rows, and hold misses under the slack check's hold row. The sign-off was not run again with `--record`. The project's own checks
pass but skew (130.9 ps at SS). The figures below are r15's unless a row says otherwise;
release 1.0 (bad1970, `runs/release-1.rst`) is the layout before it.

## Closing run r15

| | |
|---|---|
| commits | a0a0492 for synthesis, floorplan and placement; 40e5138 from the clock tree on (RTL 4a74c82 at both) |
| run | `make signoff`, 22:55 on 2026-12-26 to 04:27 on 2026-12-27, stopped once in the clock tree stage (`runs/closing-1.rst`) |
| layout | variant `release_eco`: 305.64 x 205.20 um, 146,554 cells and ten macros, 58% utilization, routed on M2 to M7 with no violation |
| verdict | `SIGNOFF FAIL`: 23 passed; failed slack (its setup row had nothing under it) and record (figures improved); open rtl, clocks, electrical; hold open under the slack check. Not signed off |
| open | hold -16.9 ps at FF (32 endpoints), -10.8 at SS (1), -1.8 at TT (2); clock-pin slew 230.4 ps at TT on 37 pins; 43 pins over the slew limit at SS; 518 registers of the rtl check; skew 130.9 ps at SS against 80 ps. Each has its figure and cause in signoff/pending or below |
| views | not built for this layout; `make views` ran on release 1.0's |

## Release 1.0

| | |
|---|---|
| commit | bad1970 (pending rows rewritten from its run at 759999d) |
| run | `make signoff`, 10:00 to 14:45 on 2026-12-26, then `make views` and `signoff run --record` on the same layout (`runs/release-1.rst`) |
| layout | variant `release_eco`: 305.64 x 205.20 um, 146,969 cells and ten macros, routed on M2 to M7 with no violation |
| verdict | `SIGNOFF FAIL` in the run (24 passed; failed: record, on the setup slack recorded from the earlier layout; open: rtl, slack, clocks, electrical). The sign-off again with `--record` on the same layout: `SIGNOFF OPEN`, 24 passed, the same four open. Not signed off |
| open | setup -62.5 ps at SS on 3 endpoints; hold -19.2 ps at FF, -12.1 at SS, -10.2 at TT; clock-pin slew 150.4 ps at TT on 311 pins; 526 pins over the slew limit at SS; 518 registers of the rtl check; skew 114.2 ps at SS against 80 ps. Each has its figure and cause in signoff/pending or below |
| views | `make views` on the release layout: GDS, netlists with and without power pins, abstract LEF, Liberty models at SS and FF, SPEF at SS, TT and FF, SDC for func and shift (`doc/integration.rst`) |

The closure work behind this release, each with its record in `runs/`:

- the outline is the frozen 305.64 x 205.20 um die, held by the floorplan check
  (the specification's Floorplan section), and the vertex macros stand 2.16 um apart;
- the row clock gates of each source window open on the row select, which takes the
  predictor's write decision off 64 gate enables (`runs/rtl-2.rst`); a per-pair hit
  check was tried and withdrawn for its wire, so the pair mask broadcast into `hit`
  is open and is the release's worst path;
- the clock tree is a designed trunk with the tree builder's trees below it
  (`runs/cts-4.rst`, the specification's Clock tree section), whose cells are tied to
  the supplies before they are held; routed, its skew is 114.2, 107.5 and 109.9 ps at
  SS, TT and FF (`runs/release-1.rst`);
- global-route repair ends on fresh global routes (`runs/route-4.rst`); routed and
  extracted, the layout still reads 51 ps worse than that route (worst setup -131.2
  against -79.9 ps before the ECO);
- the detailed router runs with jemalloc and with its full rip-up iterations in workers
  of 14 global-route cells (`runs/route-6.rst`); in the release run it needed
  iterations 0 to 5, peaked at 32.4 GB, and the machine never used more than 35.0 GB;
- the project's own checks run beside the sign-off command in `make signoff`;
- the scan outputs carry the specification's 6 fF load in the constraints and the
  sign-off configuration.

## Targets and measured results

All figures are from closing run r15 (RTL 4a74c82, flow 40e5138, `runs/closing-1.rst`)
unless the row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | setup met: +24.5 ps at SS after 6 threshold-voltage swaps (+0.6 before), and no setup miss in the sign-off at any corner; hold not met: -16.9 ps at FF (32 endpoints), -10.8 at SS (1), -1.8 at TT (2) (signoff slack) | r15 `release_eco`, 40e5138 |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 (signoff goals) | r15 sign-off, 40e5138 |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | r15 `release_eco`, 40e5138 |
| starting utilization | 54% | 54% after detailed placement (32,529 um2 in a core of 301.32 x 200.88 um); 57.8% routed, fill left out (`make design-figures`) | r15 `release_eco`, 40e5138 |
| SLVT share | at most 35% of cells | 10.6%, 15,607 of 146,554 cells, routed, after the ECO (`make design-figures`) | r15 `release_eco`, 40e5138 |
| flops behind clock gates | at least 90% | 99.3%, 25,273 of 25,445, routed (`make design-figures`) | r15 `release_eco`, 40e5138 |
| signal layers | M2 to M7, M8 and M9 power | 146,082 signal nets on M2 to M7 only, both supplies connected (`make check-routed`) | r15 `release_eco`, 40e5138 |
| clock skew | 80 ps | not met: 130.9 ps at SS, 122.0 at TT, 118.9 at FF, both modes, routed and extracted (`make skew`; at SS the 5th to 95th percentile of arrivals span 38.7 ps, the latest sinks are lane 1's interpolator registers and the earliest the window macros); pclk 29.2 to 44.0 ps | r15 `release_eco`, 40e5138 |
| static IR drop | 3% per rail | 2.07% on VSS, 1.98% on VDD (signoff ir, fed over the 14 M9 pin shapes of each rail) | r15 sign-off, 40e5138 |
| idle power | at most 15% of full load | 4.5% (2.01 of 44.94 mW standard cells, TT, routed and extracted, bench activity; `make power`) | r15 `release_eco`, 40e5138 |
| 90 Hz power | at most 70% of full load | 52.9% (23.79 of 44.94 mW), same run | r15 `release_eco`, 40e5138 |
| line and branch coverage | at least 90% each, over all bench runs | 98.9% of lines and 96.9% of branches (signoff coverage) | r15 sign-off, 40e5138 |
| global routing | no overflow | no overflow; on the final fresh global route after repair, setup -8.6 ps, TNS -0.009 ns, hold -19.3 ps | r15 `release_eco`, 40e5138 |
| detailed routing | no violations | met: no violation after router iterations 0 to 5, 1 h 36 min on 14 threads, router peak 31.6 GB, machine peak 33.5 GB, no swap; the sign-off's routing check finds none | r15 `release_eco`, 40e5138 |
| sign-off | SIGNOFF PASS | `SIGNOFF FAIL`: 23 passed; failed slack (a stale setup row) and record (figures improved); open rtl, clocks, electrical | r15 sign-off, 40e5138 |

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

The test command is `make ci`, which `.ci/run` calls. It took 2,354 s on the last CI run
on this kind of machine, against the aim of 20 minutes; the timing-driven global
placement takes most of the increase from 810 s. The model self tests and the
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
After release 1.0, the pair mask and parity of the hit check have a registered copy for
each group of eight window rows (4a74c82), for the release layout's worst setup path
(`runs/window-1.rst`).

## Open items

Each is in signoff/pending (sign-off items) or below (the project's own targets).
Figures are from closing run r15 (`runs/closing-1.rst`) unless an item says otherwise.

- Setup is met on r15, but with little to spare at global route: its one failing
  endpoint there (-8.6 ps) was lane 1's window `hit`, whose pair-mask copy in the
  interpolator was clocked at 716 ps at SS and `hit` at 542 ps, 175 ps of skew against
  the path, with two hold buffers at the copy's output. The copies sit by their window
  row groups, across the window, while their clock comes from the interpolator's
  stage-4 gate (see the clock-pin slew item).
- Hold misses by 16.9 ps at FF on 32 endpoints, 10.8 ps at SS on one and 1.8 ps at TT
  on two: lane 1's window bank write data into the bank macros, which need 50 ps of
  hold, and lane 0's window read stage into the filter's scan input. No hold repair
  runs after routing. `make eco` in its full mode repairs the release 1.0 layout in
  under four minutes (`runs/eco-3.rst`), but its route of the change does not fit yet.
  The detailed router does have an incremental rip-up mode, which keeps unchanged nets'
  wires (`runs/eco-4.rst`); the ECO's schedule now starts in it. On release 1.0's
  repaired layout that first step took 31 minutes and 27.9 GB and left 12,364
  violations, and a step in the router's stock workers of 7 cells after it was killed
  for memory; the ECO's later steps in workers of 14 cells have not run. `make signoff`
  keeps the threshold-voltage ECO.
- 37 clock pins exceed the 60 ps clock-slew bar at TT (worst 230.4 ps), against 311 on
  release 1.0, where all lay in lane 1's fill-buffer entries (fixed in the flow by the
  tree builder's `-no_obstruction_aware`, `runs/cts-5.rst`). The worst now lie on lane
  1's interpolator stage-4 clock: its last level drives the pair-mask copies, which
  placement spreads across the window, so one BUFx12f net of 13 loads spans 107 x 22
  um.
- 43 pins exceed the 320 ps slew limit at SS (worst 431.9 ps), 13 at TT and 7 at FF,
  among them lane 1's fill-buffer entries' `data[43]` inputs (526, 35 and 35 on
  release 1.0). There is no slew repair after routing.
- The clock tree misses the 80 ps skew target: 130.9 ps at SS, 122.0 at TT and 118.9
  at FF (`make skew`; 5th to 95th percentile 38.7 ps at SS). Release 1.0 read 114.2,
  107.5 and 109.9 ps; the release layout before the trunk 128.7, 96.5 and 96.0 ps after
  three attempts on the builder's tree (`runs/cts-1.rst` to `cts-3.rst`,
  `runs/cts-4.rst`). The latest sinks are lane 1's interpolator registers behind the
  stage-4 net above, whose gates the balance step found no earlier net for (92.9 ps
  late after balance), and the earliest the window macros, which are clocked 30 ps
  ahead of their launching flops by design.
- On release 1.0, port timing passed, but `axi_arready` kept only 0.2 ps of setup slack at SS against
  its 470 ps input budget (35.7 ps on the earlier release layout), so the budget has no
  margin left (`doc/integration.rst`).
- The sign-off's rtl check finds 518 of 26,211 registers on r15 (518 of 25,959 on
  release 1.0) whose next state differs from the RTL: 494 are word 0 of the two filters' small unpacked arrays, 24 have no
  partner, and 17 more are undecided. Synthesis packs the three words of each array
  into one wire named after word 0, so the check pairs those bits with the wrong RTL
  bits (`runs/rtl-1.rst`, `runs/release-1.rst`). A synthesis that maps each word to
  registers of its own left 2,366 registers unpaired or differing on its trial layout,
  and one without state recoding 2,087 (`runs/rtl-2.rst`), so the flow's synthesis is
  unchanged. No proof stands in for the remaining registers yet.
- `runs/signoff.csv` holds the figures of the sign-off run with `--record` on the
  release 1.0 layout. r15's record check failed against it because its figures
  improved (setup slack +24.5 against -62.5 ps, cell area, wire length) and its
  excepted endpoints rose from 6,152 to 6,154; the sign-off was not run again with
  `--record` on r15.
- Hold repair to a margin of 10 ps added 7,390 buffers in r15's clock-tree stage
  (7,812 on release 1.0, 6,104 on r10, 19,948 at 20 ps on r7).
- After r15's tree the root clock gates' enables were among the worst endpoints (fill
  gate -44.0 ps on placement estimates read outside the flow): the core reset
  synchronizer, clocked at 607 ps, reaches them over the net of every port unit's
  registers, while the gates are clocked at 179 ps. Global-route repair cleared them
  on r15. A registered reset copy of their own was tried beside the run and not taken
  (`runs/closing-1.rst`): the fill gate's enable read +17.3 ps after the tree, but the
  trial's final fresh global route read -28.7 ps setup and -37.4 ps hold against r15's
  -8.6 and -19.3 ps.
- After detailed placement the worst path is the core reset synchronizer into the
  output buffer's data (-40 ps on r6). The output buffer has no reset copy of its own.
- Mutants (the release run's sign-off): 29 of 30 and 19 of 20 caught. The two
  survivors give the same behaviour at the ports as the RTL, as far as we can see, and
  no bench check catches them: the lane 1 vertex store's `ram_ce` stuck at 1 (the macro
  repeats its last operation), and the `MULTIPLY` case match stuck at 1 for the
  predictor's `pair_low_high`, which then loads in every walk cycle (its inputs are
  stable while it is used).
- The bench's twelve runs take about 62 s together, over the 40 s the sign-off tool
  advises for gate-level simulation and mutants. The power check took 15 minutes in
  the release run, 12 of them for its gate-level build.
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
