Closing run r15: make signoff with the current RTL and flow
============================================================

The first layout of the RTL with the window's pair-mask copies (4a74c82) and of the
flow settings after release 1.0 (timing-driven global placement, a 20 ps setup margin
in every repair after the tree, 20% slew and capacitance margins at global route, the
tree builder without its obstruction-aware mode; ``runs/margin-1.rst``,
``runs/cts-5.rst``): ``make signoff`` from a clean clone and an empty build folder, on
this kind of machine as it comes (15 cores, 47.2 GiB, no swap).

How it ran
----------

The run started at 22:55 at a0a0492 and was stopped at 00:00 in the clock tree stage.
Clock balance (``flow/clock_balance.tcl``) had moved 25 of lane 1's interpolator and
tile-setup gates in its second round onto one net driven at 479 ps, whose arrival it had
read without the new loads; in the third round they were 392 to 580 ps late with no
earlier net to move to, and hold repair after the tree was still at -469 ps on lane 1's
interpolator after 7,500 iterations and 2,520 buffers. 40e5138 gives each net one moved
gate a round and keeps a move only if its registers then arrive earlier. The run went on
at 40e5138 in the same build folder: its stage stamps (``scripts/flow_stage.sh``) kept
synthesis, floorplan and placement, whose inputs have the same content at both commits,
and ran the clock tree and every later stage again. So this is not one uninterrupted
run: its first 38 minutes come from the first try.

The flow stages ran on cores 0 to 13 with 14 threads; the sign-off command ran there
with 14 jobs and the project's own checks beside it on cores 8 to 14. Beside the run, a
trial of the ECO's route (``runs/eco-4.rst``) ran at nice 19 until the kernel killed it
for memory at 00:29, during the first try's clock tree; from then on the machine's used
memory was the run's own and a trial's of at most 5 GB on core 14.

.. list-table:: Stage times (from the flow's logs)
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory of the stage
   * - synthesis (first try)
     - 4 min 17 s
     - 1.0 GB
   * - floorplan, macros, taps, grid (first try)
     - 1 min 11 s
     - 1.7 GB
   * - placement: global (timing-driven), repair, detailed (first try)
     - 33 min 40 s
     - 2.7 GB
   * - clock tree (trunk, tree builder, repair, balance, cleanup)
     - 21 min 18 s
     - 3.1 GB
   * - global route with its repair
     - 54 min 21 s
     - 5.4 GB
   * - detailed route (iterations 0 to 5)
     - 1 h 35 min 36 s
     - 32.3 GB
   * - fill, final report, GDS
     - 7 min 57 s
     - 5.5 GB
   * - threshold-voltage ECO, its final report and GDS
     - 14 min 15 s
     - not read
   * - sign-off beside the own checks
     - 1 h 12 min 25 s
     - 35.2 GB used on the machine (with a trial of at most 5 GB on core 14)

From the end of the trial to the end of detailed routing the machine's used memory
peaked at 33.5 GB (02:39, iteration 3); there is no swap.

Flow figures
------------

Setup WNS and TNS at SS and hold WNS at FF from the flow's logs, beside release 1.0
(``runs/release-1.rst``) and trial t4 (``runs/margin-1.rst``):

.. list-table::
   :header-rows: 1

   * - point
     - r15
     - release 1.0
     - t4
   * - HPWL after detailed placement
     - 853,031 um
     - 876,925 um
     - 852,970 um
   * - after placement repair
     - +8.2 ps, 0
     - -7.2 ps, -0.073 ns
     - +8.8 ps, 0
   * - after the tree: setup, TNS, hold
     - -76.3 ps, -0.229 ns, +10.0 ps (7,390 hold buffers)
     - -154.7 ps, -0.648 ns, +10.0 ps
     - -83.0 ps, -0.286 ns, +10.0 ps
   * - global route, ahead of repair
     - -132.7 ps, -3.47 ns
     - -203.4 ps, -8.02 ns
     - -84.5 ps, -0.349 ns
   * - global route, first fresh route after repair
     - -59.5 ps, -0.062 ns, -13.0 ps
     - not in this table before
     - -36.9 ps, hold -25.8 ps
   * - global route, final fresh route
     - -8.6 ps, -0.009 ns, -19.3 ps
     - -79.9 ps, -4.446 ns, -33.9 ps
     - -32.5 ps, -0.047 ns, -21.7 ps
   * - routed, extracted by the ECO stage, before the ECO
     - +0.6 ps, 0, -16.9 ps; 43 slew violators
     - -131.2 ps, -10.5 ns, -19.2 ps; 529
     - not routed
   * - after the threshold-voltage ECO (6 swaps)
     - +24.5 ps, 0, -16.9 ps; 43 slew violators
     - -62.5 ps, -0.076 ns, -19.2 ps; 527
     - not routed

Global route ended with no overflow. The routed and extracted layout read 9 ps better
than the final fresh global route, where release 1.0 read 51 ps worse
(``runs/correlation-1.rst``): the setup margin and the slew margin at global route
now leave the router less to lose, and section 1's goal (the routed layout within about
10 ps of global route) is met on this run. The one endpoint still failing at global route
was lane 1's window ``hit``: its pair-mask copy in the interpolator is clocked at 716 ps
and ``hit`` at 542 ps, 175 ps of skew against the path, and two hold buffers sit at
the copy's output (read on a fresh global route of ``5_1_grt.odb`` with global-route
parasitics, outside the flow).

.. list-table:: Detailed routing (the flow's schedule, ``flow/route_schedule.tcl``)
   :header-rows: 1

   * - iteration
     - workers (cells)
     - violations after it
     - elapsed
     - router peak so far
   * - 0
     - 14
     - 32,378
     - 25 min 30 s
     - 26.6 GB
   * - 1
     - 14
     - 6,436
     - 25 min 5 s
     - 27.0 GB
   * - 2
     - 14
     - 5,605
     - 23 min 14 s
     - 27.0 GB
   * - 3
     - 7
     - 132
     - 13 min 54 s
     - 31.6 GB
   * - 4
     - 7
     - 8
     - 2 min 2 s
     - 31.6 GB
   * - 5
     - 7
     - 0
     - 16 s
     - 31.6 GB

Sign-off
--------

``signoff`` 1.6d ran on ``release_eco`` with 14 jobs, beside the project's own checks,
and ended::

   SIGNOFF FAIL bulbul_atw (not signed off): 23 passed; failed: slack, record; open: rtl, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - r15
     - release 1.0 (``runs/release-1.rst``)
   * - lock
     - not applicable: the clone lay where no locked files are beside it
     - pass
   * - slack, setup
     - no setup miss at any corner or mode; the check failed on its pending row, which
       had nothing left under it (the row is removed)
     - -62.5 ps at SS, 3 endpoints
   * - slack, hold
     - -16.9 ps at FF (32 endpoints), -10.8 at SS (1), -1.8 at TT (2), both modes
     - -19.2 ps at FF (70), -12.1 at SS (11), -10.2 at TT (3)
   * - clocks, slew at TT
     - 230.4 ps, 37 pins over 60 ps (worst on lane 1's interpolator stage-4 clock)
     - 150.4 ps, 311 pins
   * - electrical, slew
     - 43 pins over 320 ps at SS (worst 431.9 ps), 13 at TT, 7 at FF
     - 526 at SS (worst 578.6 ps), 35 at TT and at FF
   * - rtl
     - 518 of 26,211 registers differ, all in the filters' packed words as on release 1.0; 5 RTL and 6 netlist registers have no partner; open under its row (the check took 71 minutes)
     - 518 of 25,959 registers
   * - record
     - fail: the figures moved against ``runs/signoff.csv`` (release 1.0's): setup slack +24.5 against -62.5 ps, cell area 22,085 against 22,739 um2, wire length 1,127,100 against 1,163,200 um, excepted endpoints 6,154 against 6,152
     - fail: setup slack and excepted endpoints moved

So the verdict failed on bookkeeping: the slack check on the setup row that nothing
was left under, and the record check on figures that improved. Hold, the rtl check,
clock-pin slew and electrical stayed open under their rows. Every other check passed: size, placement, structure, design, bench, crossings,
coverage, equiv, grid, lvs, mutants (the same two survivors), parasitics, corners,
power, macros, drc, gatesim, ir (2.07% on VSS, 1.98% on VDD), constrained, exceptions,
sdc, routing and goals (2,000 hit pixels per 1,000 cycles); line and branch coverage
98.9% and 96.9%.

The clock-pin slew moved from lane 1's fill-buffer entries, the cause that
``runs/cts-5.rst`` found and the flow now builds without, to lane 1's interpolator
stage-4 clock: its last level drives the pair-mask copies of 4a74c82, which placement
puts by their window row groups, so one BUFx12f net of 13 loads spans 107 x 22 um
(read on the layout). The same group is the latest in the skew check, and at global
route its copies launched the one failing path.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on ``release_eco``
   * - ``make scan-flush``
     - pass, four chains of 8,151, 8,151, 8,150 and 977 flops
   * - ``make reset-xcheck``
     - pass, 2,542 checks over 400 cycles after reset
   * - ``make pixel-path``
     - pass, 16 cycles on a window hit against 18
   * - ``make check-routed``
     - pass, both supplies connected, 146,082 signal nets on M2 to M7 only
   * - ``make skew``
     - fail: clk 130.9 ps at SS (arrivals 514.1 to 645.0 ps, 5th to 95th percentile
       543.6 to 582.3 ps; earliest lane 1's window bank 0 macro, latest lane 1's
       interpolator ``request[68]``), 122.0 ps at TT and 118.9 ps at FF, in both
       modes; pclk 44.0, 33.8 and 29.2 ps
   * - ``make design-figures``
     - pass: utilization 57.8%, SLVT 10.6% (15,607 of 146,554 cells), 99.3% of flops
       behind a clock gate (25,273 of 25,445)
   * - ``make power``
     - pass: 44.94 mW of standard cells at full load, 90 Hz 52.9%, idle 4.5%

Trial beside the run: a reset copy for the root clock gates
-----------------------------------------------------------

After r15's tree, a timing report read outside the flow (placement parasitics
without the flow's layer settings) put the root gates' enables among the worst
endpoints: the fill gate -44.0 ps, the lane gates -43.3 and -38.6 ps. The core reset
synchronizer's second stage, clocked at 607 ps, reaches them through the OR with the
gate enables over the net that also feeds every port unit's registers, while the gates
are clocked at 179 ps. An RTL change gave the root gates a registered copy of the
reset of their own (one more ``atw_reset_copy``, kept by synthesis like the others), so
that they open and close one cycle after the synchronizer, in step with the units
behind them. The bench with assertions, the sign-off's design, bench, coverage and
mutants groups (the same two survivors) and ``make reset-xcheck`` passed on it.

Its flow ran to global route on 14 threads, beside r15 at nice 19 and, for global
route, on one core:

.. list-table::
   :header-rows: 1

   * - point
     - trial
     - r15
   * - after placement repair
     - +1.5 ps, 0
     - +8.2 ps, 0
   * - after the tree: setup, TNS, hold (hold buffers)
     - +20.2 ps, 0, +10.0 ps (4,842)
     - -76.3 ps, -0.229 ns, +10.0 ps (7,390)
   * - fill gate enable after the tree, outside the flow
     - +17.3 ps
     - -44.0 ps
   * - global route, ahead of repair
     - -43.1 ps, -2.45 ns
     - -132.7 ps, -3.47 ns
   * - first fresh route after repair
     - -18.6 ps, hold -23.8 ps
     - -59.5 ps, hold -13.0 ps
   * - final fresh route
     - -28.7 ps, hold -37.4 ps
     - -8.6 ps, hold -19.3 ps

The enable paths are fixed where the trial reads them, and the tree stage gains, but
the trial ends global route worse than r15, and its placement differs from r15's (other
netlist), so the change's own effect is not separated from that. The change was not
taken; r15's global-route repair had cleared those enables too.

Not checked
-----------

The views (``make views``) were not built for this layout. The sign-off was not run
again with ``--record``. The 37 clock pins over the bar were not read one by one beyond
the worst. The first try's clock tree log was not kept (its output survives in the
run's console log).
