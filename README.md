# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

<img src="runs/route-r17.png" alt="routed layout of closing run r17 after its threshold-voltage ECO (the repaired RTL)" width="480">

<img src="runs/route-setup.png" alt="routed layout of closing run r15 after its four ECO stages" width="480">

**Status: not signed off, and no layout of the current RTL yet.** Five defects found
at the ports after r15's layout were repaired in the RTL at 6c78a3f (`runs/rtl-3.rst`):
a stop before a frame's first tile no longer corrupts the next frame, the word pair that
neighbouring tiles share is kept at a fabric latency of up to 410 cycles, every field
of the status word comes from one cycle, EXOKAY counts as OKAY, and the `pclk` status
copy loads only a word that the core offers. Each has a test in the bench, which fails
before the repair and passes after it. The layout of the repaired RTL is run r17 (`make
signoff` from an empty build folder at aec64f9, RTL of 6c78a3f, `runs/closing-3.rst`).
It is routed with no violation and has been through the threshold-voltage ECO (setup
-9.6 ps on one endpoint, hold -16.0 ps, 38 slew violators, on the stage's own
extraction); its full-mode ECO was routing when this was written, so it has neither
the later ECO stages nor a sign-off. Every layout figure below is from r15, whose RTL
(4a74c82) is the RTL before the repairs, unless it names r17.

The repository's newest complete layout is closing run r15's after
its four ECO stages (variant `release_setup`, `runs/eco-6.rst`). r15
(`runs/closing-1.rst`) is `make signoff` from an empty build folder on a machine of 15
cores and 47 GiB without swap, with the RTL of 4a74c82 and the flow after release
1.0, stopped once in its clock tree stage and continued from the kept placement; it
ended with the threshold-voltage ECO. On that layout the later ECO stages of `make
signoff-layout` were run by their stage script, one after another, because r15's own
route results had been removed by the flow's stage stamps when the router schedule
changed after r15's route: the full-mode ECO (bcae306, `runs/eco-5.rst`; clock twins,
slew and hold repair, every net routed again), the hold round on the routed clock
nets with the route of its change alone, and a second threshold-voltage ECO (a37a762
and the commit after it, `runs/eco-6.rst`). `make signoff-check` with `--record` then
gave `SIGNOFF OPEN`: 27 checks passed, only the rtl check open (518 registers), none
failed. Setup, hold, slew, capacitance and clock-pin slew are met at every corner;
hold at FF has only +0.6 ps. The project's own checks pass but skew (122.7 ps at SS).
The figures below are this layout's unless a row says otherwise; r15 after the full
ECO (`release_fix`), r15 before it and release 1.0 (bad1970, `runs/release-1.rst`) are
the layouts before it.

## Newest layout: r15 after its four ECO stages

| | |
|---|---|
| commits | r15: a0a0492 for synthesis, floorplan and placement, 40e5138 from the clock tree to the threshold-voltage ECO (RTL 4a74c82); full-mode ECO stage with the scripts of bcae306; hold round and second threshold-voltage ECO with those of a37a762; sign-off with the make targets and pending rows of the commit after a37a762 |
| run | r15's `make signoff`, 22:55 on 2026-12-26 to 04:27 on 2026-12-27 (`runs/closing-1.rst`); the full-mode ECO stage 06:24 to 08:31 (`runs/eco-5.rst`), the hold round 11:24 to 13:01, the second threshold-voltage ECO 13:15 to 13:35 and `make signoff-check SIGNOFF_RECORD=1` 13:34 to 14:50 on 2026-12-27 (`runs/eco-6.rst`) |
| layout | variant `release_setup`: 305.64 x 205.20 um, 147,722 cells and ten macros, 57.9% utilization, routed on M2 to M7 with no violation |
| verdict | `SIGNOFF OPEN`: 27 passed; open rtl, under its pending row; record written with `--record`; lock passed. Not signed off |
| open | 518 registers of the rtl check; skew 122.7 ps at SS against 80 ps; hold margin at FF of only +0.6 ps; the four ECO stages take about 4 h 18 min against a target of about an hour. Each has its figure and cause in signoff/pending or below |
| views | `make views` on this layout, 14:51 to 15:04: 11 views, each read back and checked (func at SS: setup +20.33 ps, hold +10.29 ps; at FF: setup +228.45 ps, hold +0.63 ps, over the ports without drivers); `doc/integration.rst` still describes release 1.0 and its figures |

r15 after the full ECO (variant `release_fix`, `runs/eco-5.rst`) read setup +21.4 ps,
hold -13.4 ps at FF (38 endpoints), clock-pin slew 82.0 ps at TT on 2 pins and skew
117.8 ps at SS (`SIGNOFF OPEN`, 25 passed); r15 before it (variant `release_eco`,
`runs/closing-1.rst`) read setup +24.5 ps, hold -16.9 ps at FF, clock-pin slew 230.4 ps
at TT on 37 pins, 43 pins over the slew limit at SS and skew 130.9 ps at SS
(`SIGNOFF FAIL`, 23 passed).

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

All figures are from r15's layout after its four ECO stages (variant `release_setup`:
RTL 4a74c82, flow 40e5138, full-mode ECO bcae306, hold round and second
threshold-voltage ECO a37a762; `runs/eco-6.rst`) unless the row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | met: setup +20.3 ps at SS (lane 1's window `hit`), +160.1 at TT, +222.4 at FF; hold +10.3 ps at SS, +14.3 at TT, +0.6 at FF (signoff slack) | `release_setup` sign-off, ECO a37a762 |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 (signoff goals) | `release_setup` sign-off |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) | r15 `release_setup` |
| starting utilization | 54% | 54% after detailed placement (32,529 um2 in a core of 301.32 x 200.88 um, r15); 57.9% routed, fill left out (`make design-figures`) | r15 `release_setup` |
| SLVT share | at most 35% of cells | 10.6%, 15,646 of 147,722 cells (`make design-figures`) | r15 `release_setup` |
| flops behind clock gates | at least 90% | 99.3%, 25,273 of 25,445 (`make design-figures`) | r15 `release_setup` |
| signal layers | M2 to M7, M8 and M9 power | 147,250 signal nets on M2 to M7 only, both supplies connected (`make check-routed`) | r15 `release_setup` |
| clock skew | 80 ps | not met: 122.7 ps at SS, 114.2 at TT, 109.9 at FF, both modes, routed and extracted (`make skew`; at SS the 5th to 95th percentile of arrivals span 36.1 ps, the latest sink is lane 1's interpolator `request[75]` and the earliest lane 1's window bank 0 macro); pclk 29.1 to 43.1 ps | r15 `release_setup` |
| clock-pin slew | 60 ps at TT | 49.9 ps worst, no pin over (signoff clocks) | `release_setup` sign-off |
| static IR drop | 3% per rail | 1.61% on VSS, 1.98% on VDD (signoff ir, fed over the 14 M9 pin shapes of each rail) | `release_setup` sign-off |
| idle power | at most 15% of full load | 4.5% (2.02 of 44.99 mW standard cells, TT, routed and extracted, bench activity; `make power`) | r15 `release_setup` |
| 90 Hz power | at most 70% of full load | 52.9% (23.81 of 44.99 mW), same run | r15 `release_setup` |
| line and branch coverage | at least 90% each, over all bench runs | 98.9% of lines and 96.9% of branches (signoff coverage) | `release_setup` sign-off |
| global routing | no overflow | no overflow on r15; on its final fresh global route after repair, setup -8.6 ps, TNS -0.009 ns, hold -19.3 ps; the ECO rounds' incremental global routes ended without error | r15 `release_eco`, 40e5138 |
| detailed routing | no violations | met: the hold round routed its change with no violation after 4 router steps (second attempt; the first stopped on DRT-1231), router peak 26.6 GB; the full ECO before it routed every net with no violation; the sign-off's routing check finds none | r15 `release_hold`, ECO a37a762 |
| sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 27 passed; open rtl | `release_setup` sign-off |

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

The test command is `make ci`, which `.ci/run` calls. It took 2,091 s on the last CI run
that landed, and 6,067 s in a clean clone of 9ba1969 with `HOME` unset on the machine of
r16 while r16's detailed routing ran beside it, against the aim of 20 minutes; the
timing-driven global placement takes most of the increase from 810 s. The model self
tests and the bench with assertions (twelve runs, 555 s on eight threads in that clone,
495 s of it the Verilator build) run first. Then two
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
| `make eco` | repair after routing (`flow/eco.tcl`): from a routed variant's `6_final.odb` (with the sign-off's SPEF, or its own extraction with `ECO_SPEF_DIR=none`), under an incremental global route, splits clock nets that bring a register's clock pin over `ECO_CLOCK_SLEW_BAR` (55 ps at the slow corner) with a twin of their driver (`flow/eco_clock.tcl`), gives the loads whose slew is over the limit less `ECO_LOAD_SLEW_MARGIN` (20%) behind a driver within it a buffer at their middle (`flow/eco_load_slew.tcl`), repairs slew and capacitance and then hold to `ECO_HOLD_MARGIN`, legalizes only new and changed cells, and writes the repaired database; route sessions of their own (`flow/eco_route.tcl`) then route every signal net again on the kept guides (`ECO_ROUTE=all`, the default of `ECO_MODE=full`) or only the change (`ECO_ROUTE=changed`, the default of `ECO_MODE=hold`, a second round on a layout that a full round routed), begin again in a fresh session with the nets of a pin that the router finds without access point (DRT-1231) stripped of their wires, route everything after `ECO_ROUTE_RETRIES` such attempts, fill, and write `6_1_fill.odb` of the variant `ECO_VARIANT`; then `make orfs-do-6_report orfs-do-gds VARIANT=...` (`runs/eco-1.rst`, `runs/eco-5.rst`). With `ECO_MODE=vt` it only swaps cells on failing setup paths to another threshold voltage, in place, keeps every wire and the fill, and stops if any cell was added, moved, reconnected or took a master of another layout (`runs/eco-2.rst`) |
| `make flow-STAGE` | the flow up to STAGE (synth, floorplan, place, cts, grt, route, finish); a stage whose inputs have the same content as when it last ran is kept, and the first changed one and all after it run again |
| `make signoff` | `make signoff-layout` then `make signoff-check`. The first builds the variant `release` to GDS through `make flow-finish` on 14 threads, then runs the ECO stages of `SIGNOFF_ECO_MODES` (`scripts/eco_stage.sh`; `vt full hold vt` by default into the variants named by `SIGNOFF_ECO_SUFFIXES`, empty for none): the threshold-voltage ECO into `release_eco`, the full-mode ECO into `release_fix` (clock-pin slew, slew, capacitance and hold repair, then every signal net routed again on the kept guides; `runs/eco-5.rst`), the hold round into `release_hold` (the same repairs on the routed clock nets, then the change alone routed) and a second threshold-voltage ECO into `release_setup` (`runs/eco-6.rst`). The second runs `signoff` on the last layout (a run on unchanged inputs is kept, with its log beside `build/signoff/full`; `SIGNOFF_RECORD=1` adds `--record`) and the project's own checks beside it on cores 8 to 14. A run stopped part way goes on from its last finished stage; a stage whose inputs changed is run again with every later one, and its earlier results are removed |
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
(`runs/window-1.rst`). After r15, five defects found at the ports were repaired in the
grid unit, the divider, the predictor, the frame controller, the AXI master and the APB
register file (6c78a3f), each with a failing bench test as its reason (`runs/rtl-3.rst`).

## Open items

Each is in signoff/pending (sign-off items) or below (the project's own targets).
Figures are from r15's layout after its four ECO stages (`release_setup`,
`runs/eco-6.rst`) unless an item says otherwise.

- No layout of the current RTL has been signed off. r17 (`runs/closing-3.rst`, the
  same run as r16 of `runs/closing-2.rst`, which was stopped in detailed routing) is
  routed with no violation and through its threshold-voltage ECO, with the full-mode
  ECO's route of every net still running at its record. Its final fresh global route
  read setup -89.5 ps (TNS -4.13 ns) where the repair before it had reached +20.3 ps;
  the worst path there passes a 24-pin net routed at 2.7 times its half perimeter, and
  why the repair left it so was not found. Routed and extracted it read -61.7 ps, and
  -9.6 ps after the threshold-voltage ECO. On r17's machine the flow to the routed
  layout took 4 h 16 min; the four ECO stages and the sign-off need about as long
  again, so `make signoff` from an empty build folder spans more than one working
  period and goes on from its last finished stage.
- The bench tests of the RTL repairs have little margin in places: the rate at a
  fabric latency of 400 and 410 cycles is 1983 and 1987 pixels per 1000 cycles against
  1980, and the stop before the first tile failed at only 3 of about 30 positions on
  the RTL before the repair. Some of their checks were never seen to fail
  (`runs/rtl-3.rst`).
- The bench checks the two status deadlines of the interface specification, Status, at
  the ports: the reset word by 100 ns after `rst_n` rises (runs `resets` and `axierr`)
  and `FRAME_COUNT`, `RUNNING` and `AXI_ERROR` by four `clk` cycles and 100 ns after
  their beat (runs `commit` and `axierr`), read on the APB sampling edge. The worst
  seen were 75.7 and 51.1 ns. Both checks failed on a scratch copy of the RTL that
  delays the status word by 100 cycles. Their runs never meet the status handshake
  still busy with an earlier word, the slow case of the 100 ns bound, and the first core
  reset of the `resets` run comes too early to catch a late reset word.

- Setup, hold, slew, capacitance and clock-pin slew are met at every corner, but
  with little room: hold at FF is +0.6 ps (lane 1's interpolator `context3[65]` into
  `request[15]`), where the hold round aimed at +10 ps on its estimates, and setup at
  SS +20.3 ps after the second threshold-voltage ECO. The sign-off's guide reads hold
  inside a top 4 to 6 ps worse than in the block alone.
- The ECO stages take about 4 h 18 min on r15's layout (threshold-voltage 14 min,
  full 2 h 7 min, hold round 1 h 37 min, threshold-voltage 20 min) against a target
  of about an hour. The full round routes every net again (1 h 51 min); a trial that
  routed its change alone took 53 min but left setup at -3.8 ps and hold at -15.9 ps
  (against +21.4 and -13.4 ps), so `make signoff` keeps the full route. The hold round's
  route of its change alone steps over the whole die in workers of 14 cells (20 to 26
  min a step while violations remain), and its first attempt stopped after 20 min with
  DRT-1231 on a scan-enable pin that the round had not touched, the same pin as in an
  earlier trial; the stage then took that net's wire away and the second attempt
  routed clean (`runs/eco-6.rst`).
- The hold round cost setup: it split the stage-4 clock net of lane 1's interpolator
  again and moved that twin away from its driver (49.3 ps of input wire), and hold
  repair put two hold buffers at the pair-mask copy that drives `hit`; the second
  threshold-voltage ECO took `hit` from -13.8 back to +20.3 ps with 17 swaps.
- The clock tree misses the 80 ps skew target: 122.7 ps at SS, 114.2 at TT and 109.9
  at FF (`make skew`; 5th to 95th percentile 546.4 to 582.5 ps at SS). The full ECO's
  layout read 117.8, 105.1 and 99.8 ps, r15 130.9, 122.0 and 118.9 ps, release 1.0
  114.2, 107.5 and 109.9 ps, and the release layout before the trunk 128.7, 96.5 and
  96.0 ps after three attempts on the builder's tree (`runs/cts-1.rst` to `cts-3.rst`,
  `runs/cts-4.rst`). The latest sinks are lane 1's interpolator registers (639.3 ps at
  SS), the earliest lane 1's window bank macros (516.6 ps), which are clocked ahead
  of their launching flops by design.
- On release 1.0, port timing passed, but `axi_arready` kept only 0.2 ps of setup slack at SS against
  its 470 ps input budget (35.7 ps on the earlier release layout), so the budget has no
  margin left (`doc/integration.rst`).
- The sign-off's rtl check finds 518 of 26,211 registers on this layout and on r15 (518 of 25,959 on
  release 1.0) whose next state differs from the RTL: 494 are word 0 of the two filters' small unpacked arrays, 24 have no
  partner, and 17 more are undecided. Synthesis packs the three words of each array
  into one wire named after word 0, so the check pairs those bits with the wrong RTL
  bits (`runs/rtl-1.rst`, `runs/release-1.rst`). A synthesis that maps each word to
  registers of its own left 2,366 registers unpaired or differing on its trial layout,
  and one without state recoding 2,087 (`runs/rtl-2.rst`), so the flow's synthesis is
  unchanged. No proof stands in for the remaining registers yet.
- `runs/signoff.csv` holds the figures of the sign-off run with `--record` on this
  layout (`make signoff-check SIGNOFF_RECORD=1`).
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
- Mutants (`signoff run --only mutants` on the repaired RTL and the bench of 1912b30,
  and again with the bench's status deadline checks, ff8ae93, 2,374 s on one core):
  29 of 30 and 19 of 20 caught, the same two survivors in both runs. A third survivor of the run before it, bit 4 of lane
  0's pair-mask copy for row group 5 stuck at 0, is now caught by a slow-fabric frame in
  the `fillrate` run (`runs/rtl-3.rst`). The two survivors give the same behaviour at the
  ports as the RTL, as far as we can see, and no bench check catches them: the lane 1
  vertex store's `ram_ce` stuck at 1 (the macro repeats its last operation), and the
  `MULTIPLY` case match stuck at 1 for the predictor's `pair_low_high`, which then loads
  in every walk cycle (its inputs are stable while it is used).
- The bench's twelve runs take about 46 s together on a quiet machine (60 to 65 s
  while the flow ran beside them), over the 40 s the sign-off tool advises for
  gate-level simulation and mutants. The power check took 15 minutes in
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
