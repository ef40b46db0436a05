# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

<img src="runs/route-r18.png" alt="routed layout of closing run r18 after its four ECO stages" width="480">

**Status: not signed off.** Five defects found at the ports after r15's layout were
repaired in the RTL at 6c78a3f (`runs/rtl-3.rst`): a stop before a frame's first tile
no longer corrupts the next frame, the word pair that neighbouring tiles share is kept
at a fabric latency of up to 410 cycles, every field of the status word comes from one
cycle, EXOKAY counts as OKAY, and the `pclk` status copy loads only a word that the
core offers. Each has a test in the bench, which fails before the repair and passes
after it. The layout of the repaired RTL is closing run r18 (`runs/closing-4.rst`):
r17's routed layout (`runs/closing-3.rst`) through the four ECO stages again, now with
the load-slew step (`flow/eco_load_slew.tcl`), which buffers loads over the slew limit
behind drivers that meet it. Its sign-off gave `SIGNOFF OPEN` with 27 checks passed and only the rtl check open. Setup is met (+22.8 ps at SS, on `axi_arready` against its 470 ps input budget),
hold is met (+3.8 ps at FF), and no pin is over the slew limit. The rtl check stays open:
it pairs registers that synthesis merged or packed with other RTL bits or with none,
among them the one register that synthesis made of three equal write-data bits of each
vertex store (signoff/pending). The clock skew target is missed (136.1 ps at SS against
80 ps). r15, the RTL before the repairs, stood the same: `SIGNOFF OPEN` with only the
rtl check open.

## Newest layout: r18 after its four ECO stages

| | |
|---|---|
| commits | flow to the routed layout as r17 (aec64f9, RTL 6c78a3f); the four ECO stages at 80501e7 (the load-slew step without its own parasitic estimate); pending rows of the sign-off as at the commit that records this run |
| run | `make signoff SIGNOFF_FLOW_CPUS=0-13 OWN_CHECK_CPUS=8-14 SIGNOFF_RECORD=1` on r17's build folder, 00:39 to 05:29 on 2026-12-29: every flow stage kept by its stamp; threshold-voltage ECO to 00:54, full-mode ECO to 02:47, hold round to 04:04, second threshold-voltage ECO to 04:21, then the sign-off and the project's own checks (`runs/closing-4.rst`) |
| layout | variant `release_setup`: 305.64 x 205.20 um, 147,606 cells and ten macros, 57.9% utilization, routed on M2 to M7 with no violation |
| verdict | `SIGNOFF OPEN`: 27 passed; open rtl (the 4 macro inputs and 2,158 registers, under their pending rows); record written with `--record` and committed to `runs/signoff.csv`; lock passed. Not signed off |
| open | the rtl check (2,158 registers, 4 macro inputs); skew 136.1 ps at SS against 80 ps; the four ECO stages take about 3 h 41 min. Each has its figure and cause in signoff/pending or below |
| views | `make views` on this layout at 80501e7, 05:29 to 05:42: 11 views, each read back and checked. `doc/integration.rst` gives r18's figures |

## Earlier layout: r17, the first layout of the repaired RTL

| | |
|---|---|
| commits | flow at aec64f9 (RTL 6c78a3f); ECO stages at 75c93f7; sign-off at 225f926 |
| run | `runs/closing-3.rst`, 2026-12-28 |
| layout | variant `release_setup`: 147,447 cells and ten macros, 57.9% utilization, routed with no violation |
| verdict | `SIGNOFF FAIL`: 25 passed; failed rtl (the 4 macro inputs, not yet on the pending list); open slack (setup -16.4 ps at SS) and electrical (28 pins over the slew limit behind drivers that meet it). Skew 148.2 ps at SS |
| views | `make views` at 5d5a7d7, 11 views, each read back and checked |

## Earlier layout: r15, the RTL before the repairs

| | |
|---|---|
| commits | r15: a0a0492 for synthesis, floorplan and placement, 40e5138 from the clock tree to the threshold-voltage ECO (RTL 4a74c82); full-mode ECO stage with the scripts of bcae306; hold round and second threshold-voltage ECO with those of a37a762 |
| run | r15's `make signoff`, 22:55 on 2026-12-26 to 04:27 on 2026-12-27 (`runs/closing-1.rst`); the later ECO stages and `make signoff-check SIGNOFF_RECORD=1` on 2026-12-27 (`runs/eco-5.rst`, `runs/eco-6.rst`) |
| layout | variant `release_setup`: 147,722 cells and ten macros, 57.9% utilization, routed with no violation |
| verdict | `SIGNOFF OPEN`: 27 passed; open rtl. Setup +20.3 ps at SS, hold +0.6 ps at FF, skew 122.7 ps at SS |
| views | `make views` on this layout, 11 views, each read back and checked |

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

All figures are from closing run r18's layout after its four ECO stages (variant
`release_setup`, RTL 6c78a3f; `runs/closing-4.rst`): the sign-off run on it and the
project's own checks of `make signoff-check`.

| target | specification | measured |
|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | met: setup +22.8 ps at SS (`axi_arready` into lane 1's predictor `queue_fill[2]`), +164.1 at TT, +235.5 at FF; hold +9.9 ps at SS, +11.6 at TT, +3.8 at FF (signoff slack) |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 (signoff goals) |
| pixel path on a window hit | at most 18 cycles | 16 cycles (`make pixel-path`) |
| starting utilization | 54% | 57.9% routed, fill left out (`make design-figures`) |
| SLVT share | at most 35% of cells | 9.6%, 14,177 of 147,606 cells (`make design-figures`) |
| flops behind clock gates | at least 90% | 99.3%, 25,272 of 25,446 (`make design-figures`) |
| signal layers | M2 to M7, M8 and M9 power | 147,149 signal nets on M2 to M7 only (`make check-routed`) |
| clock skew | 80 ps | not met: 136.1 ps at SS, 97.4 at TT, 95.5 at FF, both modes, routed and extracted (`make skew`; at SS the 1st to 99th percentile of arrivals span 72.2 ps, 521.1 to 593.3 ps; the earliest sink is lane 1's interpolator `request_valid` at 497.4 ps and the latest lane 1's window `predict_select[18]` at 633.5 ps); `pclk` 22.4 to 30.6 ps |
| clock-pin slew | 60 ps at TT | 47.43 ps worst, no pin over (signoff clocks) |
| signal slew | 320 ps | no pin over at any corner; worst 267.3 ps at SS (signoff electrical) |
| static IR drop | 3% per rail | 2.06% on VSS, 2.28% on VDD (signoff ir, 95.9 mW, fed over the 14 M9 pin shapes of each rail) |
| idle power | at most 15% of full load | 4.4% (1.94 of 43.72 mW standard cells, TT, routed and extracted, bench activity; `make power`) |
| 90 Hz power | at most 70% of full load | 52.8% (23.10 of 43.72 mW), same run |
| line and branch coverage | at least 90% each, over all bench runs | 98.9% of lines and 96.9% of branches (signoff coverage) |
| global routing | no overflow | no overflow; on r17's final fresh global route after repair, setup -89.5 ps, TNS -4.13 ns, hold -7.0 ps |
| detailed routing | no violations | met: the flow's route, the full-mode ECO's route of every net and the hold round's route of its change each ended with no violation; the sign-off's routing check finds none |
| sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 27 passed; open rtl |

r15's layout (RTL 4a74c82, before the repairs; `runs/eco-6.rst`) signed off the same
way, `SIGNOFF OPEN` with only the rtl check open, with setup +20.3 ps at SS, hold
+0.6 ps at FF and skew 122.7 ps at SS.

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

The test command is `make ci`, which `.ci/run` calls. It took 3,049 s on the last CI run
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
Figures are from r18's layout after its four ECO stages (`release_setup`,
`runs/closing-4.rst`) unless an item says otherwise.

- No layout of the current RTL has been signed off: r18's sign-off ended `SIGNOFF
  OPEN` with the rtl check open. r17, the same routed layout before the load-slew
  step, failed (setup -16.4 ps at SS and 28 load pins over the slew limit behind
  drivers that meet it). With the step, r18's full-mode ECO read -23.5 ps after its
  route: its one failing path, from a pair-mask copy of lane 1's interpolator into
  the window's `hit`, carries three hold buffers in a row (101 ps, from the flow and
  each ECO round) and one of the step's buffers (79 ps). The second threshold-voltage
  stage took the layout to +23.1 ps with 16 swaps, so setup is met with little to
  spare, by cell swaps rather than by a shorter path. Hold repair that adds buffers
  on such launches, whatever their setup, was not changed. The final fresh global
  route of r17 read setup -89.5 ps where the repair before it had reached +20.3 ps;
  why was not found.
- The rtl check on r18 (and r17) finds 4 of 1,262 macro inputs unmatched and 2,158
  of 25,607 registers whose next state differs from the RTL (518 on r15), with 581
  RTL and 442 netlist registers unpaired. The macro inputs are bits 46 and 47 of
  both vertex stores' write data: the seam weight's bits 2:0 are always equal, and
  synthesis merged their three write-data registers into one, which the check pairs
  with the RTL's bit 48 alone. A trial that listed the unpaired RTL registers under
  `[[retimed]]` left the four inputs unmatched and 1,378 registers differing, and was
  not taken (`runs/closing-4.rst`). Why r17 and r18 have four times r15's register
  count (1,024 of the unmatched registers are the window slots' `own0` and `own1`)
  was not read. The equiv check and the gate-level bench runs pass on the same
  layout.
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
- The ECO stages took 3 h 41 min on r18 (threshold-voltage 14 min, full 1 h 53 min,
  hold round 1 h 17 min, threshold-voltage 17 min) against a target of about an
  hour. The full round routes every net again (1 h 39 min); the hold round's first
  route attempt stopped on DRT-1231 at the same scan-enable pin as on r15 and r17,
  and the second routed the change in 49 min. With the flow's 4 h 16 min to the
  routed layout, `make signoff` from an empty build folder spans more than one
  working period and goes on from its last finished stage.
- The clock tree misses the 80 ps skew target: 136.1 ps at SS, 97.4 at TT and 95.5
  at FF on r18 (`make skew`; 1st to 99th percentile 521.1 to 593.3 ps at SS). The
  earliest sink is lane 1's interpolator `request_valid` (497.4 ps), the latest lane
  1's window `predict_select[18]` (633.5 ps). r17 read 148.2, 132.8 and 137.4 ps, r15
  122.7, 114.2 and 109.9 ps (`runs/cts-1.rst` to `cts-4.rst`).
- `axi_arready` is the worst setup path of r18 at every corner: 22.8 ps of slack at
  SS against its 470 ps input budget (22.5 ps on r17, 0.2 ps on release 1.0), into
  lane 1's predictor `queue_fill[2]` (`doc/integration.rst`).
- On r15 the sign-off's rtl check found 518 of 26,211 registers (518 of 25,959 on
  release 1.0) whose next state differs from the RTL: 494 are word 0 of the two filters' small unpacked arrays, 24 have no
  partner, and 17 more are undecided. Synthesis packs the three words of each array
  into one wire named after word 0, so the check pairs those bits with the wrong RTL
  bits (`runs/rtl-1.rst`, `runs/release-1.rst`). A synthesis that maps each word to
  registers of its own left 2,366 registers unpaired or differing on its trial layout,
  and one without state recoding 2,087 (`runs/rtl-2.rst`), so the flow's synthesis is
  unchanged. No proof stands in for the remaining registers yet.
- `runs/signoff.csv` holds the figures of the sign-off run with `--record` on r18's
  layout after its four ECO stages (`make signoff-check SIGNOFF_RECORD=1`), which the
  record check holds later runs to. They replace r15's, whose setup (+20.3 ps) and
  hold (+0.6 ps) slack r18 exceeds.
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
- After stitching, `scan_out[0]` to `scan_out[2]` follow unreset flops and
  `scan_out[3]` the APB read data register, so the scan outputs are left out of the
  reset check on stitched netlists (`RESET_OPTIONS=--stitched`).
- The planned size is corrected to about 140,000 cells (`runs/synth-1.rst`).
