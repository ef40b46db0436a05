# Bulbul-ATW

Bulbul-ATW is the foveated asynchronous-timewarp engine of a headset display SoC. Late in
each frame it takes the newest head pose and resamples the two packed, foveated eye
buffers onto the panel grid, one pixel per eye per cycle. It is one flat ASAP7 block,
`bulbul_atw`, with two pixel lanes and ten SRAM macros, to be signed off at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.

![placement](runs/place.png)

**Status: not signed off.** The RTL, the testbench and the flow through placement are
in place. Timing at placement is 869 ps short of 943 ps, and no run has reached the clock
tree, routing or power measurement yet.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 943 ps at SS with 5% OCV, 28/8 ps uncertainty | not met: WNS -869 ps after detailed placement, ideal clocks, before timing repair | runs r2, 6abe0bb |
| window-hit throughput | at least 1980 pixels per 1000 cycles | 2000 | bench `test=workload`, 065df76 |
| pixel path on a window hit | at most 18 cycles | 15 stages by construction (specification, pixel path); no committed test measures it yet | 4566be8 |
| starting utilization | 54% | 55% after detailed placement | runs r2 |
| SLVT share | at most 35% of cells | 12.2% after synthesis, 5.6% after placement | synth-1, base |
| flops behind clock gates | at least 90% | 99.4% of flops clocked through an ICG (Yosys count on the RTL; no committed script yet) | c61af1d |
| signal layers | M2 to M7, M8 and M9 power | set in the flow (MAX_ROUTING_LAYER = M7, grid to M9); not routed yet | fa0ae34 |
| clock skew | 80 ps | not measured: no clock tree yet | |
| static IR drop | 3% per rail | not measured | |
| idle power | at most 15% of full load | not measured | |
| 90 Hz power | at most 70% of full load | not measured | |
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
| `python3 -m tests.model.selftest` | model self tests |

## Open items

- Timing at placement (run r2: WNS -869 ps). The worst paths and their causes are in
  `runs/place-1.rst`; the window lookup and the reset distribution were changed after r2.
- Mutants pass: 27 of 30 over all modules and 18 of 20 in control logic. The
  survivors (a data-valid term in the tile setup, the vertex SRAM enable held high, a
  window row's written flag, a row gate's reset term and a predictor set-up branch)
  change nothing that a run has shown so far.
- The bench's twelve runs take about 50 s together, over the 40 s the sign-off tool
  advises for gate-level simulation and mutants.
- Clock tree, routing, GDS, power, IR drop, skew, DRC and LVS have not been run.
- The planned size is corrected to about 140,000 cells (`runs/synth-1.rst`).
