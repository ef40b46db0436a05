# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

<img src="runs/route-release1.png" alt="routed layout of release 1.0" width="480">

**Status: not signed off.** Release 1.0 is commit bad1970 (RTL f84bf36). Its run,
recorded in `runs/release-1.rst`, is one `make signoff` from an empty build folder on
a machine of 15 cores and 47 GiB without swap: synthesis, the flow to GDS, the
threshold-voltage ECO, the whole sign-off and the project's own checks, in 4 h 44 min.
It ended `SIGNOFF FAIL`: 24 checks passed, the record check failed because setup slack
moved against `runs/signoff.csv`, and rtl, slack, clocks and electrical stayed open
under their pending rows. The sign-off run again with `--record` on the same layout
ended `SIGNOFF OPEN`, with the same 24 passed and the same four open. Of the project's
own checks only the skew check fails. The table below gives the release run's figures.

Since release 1.0 the RTL has a second change after freeze, registered copies of the
window's pair mask (4a74c82, `runs/window-1.rst`), and the flow has new settings
(`runs/margin-1.rst`): timing-driven global placement, a 20 ps setup margin in every
repair after the tree, 20% slew and capacitance margins at global route, and the tree
builder without its obstruction-aware mode (`runs/cts-5.rst`). Trials of these stopped at
global route, where the best (t4, all but the tree builder's option, which was only run
through the clock tree stage) read -32.5 ps of setup and -21.7 ps of hold against -79.9
and -33.9 ps on the release run. No layout of the current RTL and flow has been routed or
signed off, so the release figures below still stand for the repository's only layout,
whose RTL is older than the current one.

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

All figures are from the release 1.0 run (bad1970, RTL f84bf36, `runs/release-1.rst`)
unless the row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | not met: routed and extracted, after the threshold-voltage ECO, setup -62.5 ps at SS (3 endpoints, TNS -0.076 ns), hold -19.2 ps at FF (70 endpoints), -12.1 at SS, -10.2 at TT (signoff slack) | release 1.0 `release_eco`, bad1970 |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 (signoff goals) | release 1.0 sign-off, bad1970 |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | release 1.0, bad1970 |
| starting utilization | 54% | 54% after detailed placement (32,385 um2 in a core of 301.32 x 200.88 um); 58.8% routed, fill left out (`make design-figures`) | release 1.0, bad1970 |
| SLVT share | at most 35% of cells | 6.1%, 8,956 of 146,969 cells, routed, after the ECO (`make design-figures`) | release 1.0 `release_eco`, bad1970 |
| flops behind clock gates | at least 90% | 99.3%, 25,021 of 25,193, routed (`make design-figures`) | release 1.0 `release_eco`, bad1970 |
| signal layers | M2 to M7, M8 and M9 power | 146,523 signal nets on M2 to M7 only, both supplies connected (`make check-routed`) | release 1.0 `release_eco`, bad1970 |
| clock skew | 80 ps | not met: 114.2 ps at SS, 107.5 at TT, 109.9 at FF, both modes, routed and extracted (`make skew`; at SS the 5th to 95th percentile of arrivals span 68 ps); pclk 25.8 to 43.7 ps | release 1.0 `release_eco`, bad1970 |
| static IR drop | 3% per rail | 1.78% on VDD, 1.69% on VSS (signoff ir, fed over the 14 M9 pin shapes of each rail) | release 1.0 sign-off, bad1970 |
| idle power | at most 15% of full load | 4.1% (1.83 of 44.20 mW standard cells, TT, routed and extracted, bench activity; `make power`) | release 1.0 `release_eco`, bad1970 |
| 90 Hz power | at most 70% of full load | 52.9% (23.36 of 44.20 mW), same run | release 1.0 `release_eco`, bad1970 |
| line and branch coverage | at least 90% each, over all bench runs | 98.9% of lines and 96.9% of branches (signoff coverage) | release 1.0 sign-off, bad1970 |
| global routing | no overflow | no overflow; on a fresh global route after repair, setup -79.9 ps, TNS -4.45 ns, hold -33.9 ps | release 1.0, bad1970 |
| detailed routing | no violations | met: no violation after router iterations 0 to 5, 1 h 31 min on 14 threads, router peak 32.4 GB, no swap on the machine; the sign-off's routing check finds none | release 1.0, bad1970 |
| sign-off | SIGNOFF PASS | `SIGNOFF FAIL`: 24 passed; failed record (setup slack moved); open rtl, slack, clocks, electrical | release 1.0 sign-off, bad1970 |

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

The test command is `make ci`, which `.ci/run` calls. It took 810 s on the last CI run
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
After release 1.0, the pair mask and parity of the hit check have a registered copy for
each group of eight window rows (4a74c82), for the release layout's worst setup path
(`runs/window-1.rst`).

## Open items

Each is in signoff/pending (sign-off items) or below (the project's own targets).
Figures are from the release 1.0 run (`runs/release-1.rst`) unless an item says
otherwise.

- Setup misses by 62.5 ps at SS on 3 endpoints after the threshold-voltage ECO (114
  swaps, -131.2 ps before it). The worst path is the pair mask broadcast into lane 1's
  window `hit` register, through a chain of four BUFx16f wire buffers of 15 to 27
  loads each. Routed and extracted, the layout's worst slack reads 51 ps below the
  fresh global route's, and global-route repair carried no margin for that. The gap
  is a tail on long broadcast nets in lane 1's window, not a per-micron error of the
  estimate (`runs/correlation-1.rst`). Registered copies of the pair mask now feed each
  group of eight rows (4a74c82); on a trial's global route `hit` read -55.2 ps against
  -79.9 ps, limited by 171 ps of skew between the lane clock of the copies and the fill
  clock of `hit` (`runs/window-1.rst`). Not yet routed.
- Hold misses by 19.2 ps at FF on 70 endpoints, 12.1 ps at SS and 10.2 ps at TT, in
  the fill-buffer data into the window banks' write registers (the macros need 50 ps
  of hold) and in window row state into a neighbour's scan input. No hold repair runs
  after routing. `make eco` in its full mode now repairs the release layout in under
  four minutes (setup +0.1 ps, hold +10 ps, 22 slew misses left, 711 cells added, on
  placement estimates for the changed nets), but the detailed router has no incremental
  mode and rips up the whole layout: the route of the change was stopped in three forms
  (39 GB and growing, a full-length route, and an out-of-memory stop with the unchanged
  nets held as special nets), so no routed ECO exists and `make signoff` keeps the
  threshold-voltage ECO (`runs/eco-3.rst`).
- 311 clock pins exceed the 60 ps clock-slew bar at TT (worst 150.4 ps), all in lane
  1's fill-buffer entries. Each entry has one gate for 138 flops spread over 81 x 46
  um, and the last level of its tree drives 12 to 18 flops over 71 to 85 um. A smaller
  sink clustering diameter, and a smaller cluster size as well, left those nets
  unchanged in two trials (`runs/release-1.rst`). The cause is the tree builder's
  obstruction-aware mode, which moved the branch points off the window banks and left
  leaf buffers up to 70 um from their flops; without it, placement estimates put 2
  clock pins over 60 ps against 321 (`runs/cts-5.rst`). The flow now builds the tree
  that way; not yet routed.
- 526 pins exceed the 320 ps slew limit at SS (worst 578.6 ps), 35 at TT and at FF,
  among them the scan-enable pins of lane 1's window rows. There is no slew repair
  after routing.
- The clock tree misses the 80 ps skew target: 114.2 ps at SS, 107.5 at TT and 109.9
  at FF (`make skew`; 5th to 95th percentile 68 ps at SS). r14 read 123.7, 121.3 and
  123.3 ps with the same trunk, and the release layout before the trunk 128.7, 96.5
  and 96.0 ps after three attempts on the builder's tree (`runs/cts-1.rst` to
  `cts-3.rst`, `runs/cts-4.rst`). The latest sinks are lane 1's fill-buffer flops
  behind the wide leaf nets above, and the earliest the window macros, which are
  clocked 30 ps ahead of their launching flops by design. The balance step pads
  groups to the 75th percentile of their arrivals while the trunk's trim aims 24 ps
  lower.
- Port timing passes, but `axi_arready` keeps only 0.2 ps of setup slack at SS against
  its 470 ps input budget (35.7 ps on the earlier release layout), so the budget has no
  margin left (`doc/integration.rst`).
- The sign-off's rtl check finds 518 of 25,959 registers whose next state differs from
  the RTL: 494 are word 0 of the two filters' small unpacked arrays, 24 have no
  partner, and 17 more are undecided. Synthesis packs the three words of each array
  into one wire named after word 0, so the check pairs those bits with the wrong RTL
  bits (`runs/rtl-1.rst`, `runs/release-1.rst`). A synthesis that maps each word to
  registers of its own left 2,366 registers unpaired or differing on its trial layout,
  and one without state recoding 2,087 (`runs/rtl-2.rst`), so the flow's synthesis is
  unchanged. No proof stands in for the remaining registers yet.
- `runs/signoff.csv` holds the figures of the sign-off run with `--record` on the
  release layout, which ended `SIGNOFF OPEN` (`runs/release-1.rst`); the release
  run's own record check had failed against the earlier file, on setup slack (-62.5
  against -37.9 ps) and on 6,152 excepted endpoints against 6,150.
- Hold repair to a margin of 10 ps added 7,812 buffers in the release run's clock-tree
  stage (6,104 on r10, 19,948 at 20 ps on r7).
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
