Detailed routing memory, and run r14 routed
===========================================

Run r14's detailed routing, fill, the threshold-voltage ECO, a whole sign-off and the
project's own checks, and what sets the detailed router's memory.

The router's memory
-------------------

Detailed routing had peaked at 47.7 to 49 GB on every full-size run, whatever the thread
count (``runs/route-1.rst``, ``runs/route-5.rst``), which needs swap on a machine of
47.2 GiB (49,487,520 kB).

What the memory follows
~~~~~~~~~~~~~~~~~~~~~~~

One first router iteration was run on the release run's global route (the database of
``runs/route-3.rst``), 14 threads, with jemalloc preloaded
(``LD_PRELOAD=libjemalloc.so.2``), and the process's resident size read every 15 s.
The router's own lines::

       elapsed time = 00:01:00, memory = 16935.21 (MB).
       elapsed time = 00:02:05, memory = 28254.45 (MB).
       elapsed time = 00:03:31, memory = 13278.75 (MB).
       elapsed time = 00:04:47, memory = 24922.09 (MB).
       elapsed time = 00:06:35, memory = 37549.81 (MB).
       elapsed time = 00:09:15, memory = 21070.94 (MB).
       elapsed time = 00:11:50, memory = 35924.62 (MB).
       elapsed time = 00:15:15, memory = 15962.65 (MB).
       elapsed time = 00:17:54, memory = 30758.41 (MB).
       elapsed time = 00:21:35, memory = 5062.94 (MB).
   [INFO DRT-0199]   Number of violations = 46386.
   [INFO DRT-0267] cpu time = 04:47:54, elapsed time = 00:21:40, memory = 4885.29 (MB), peak = 46257.19 (MB)

The memory rises and falls four times in the iteration and ends at 4.9 GB. With the C
library's allocator (the release run itself) the same iteration rose without falling,
from 17.8 GB after a minute to 47.8 GB, and ended at 43.6 GB. The router works in four
interleaved batches of workers (every other worker in x and y, so that no two
neighbours run at once), and holds the whole batch until it writes the batch back: the
peak is what one batch holds, about 1,000 workers of 7 by 7 global-route cells
(3.99 um) with their 2 um margin on each side. The allocator decides only whether the
memory freed between batches goes back to the system. With jemalloc the iteration took
21 min 40 s against 23 min 10 s, and gave the same 46,386 violations.

So the peak, 46,257 MB (45.2 GiB), is the router's real need and not the allocator's
waste, and the thread count does not enter it. It fitted in memory here: the process
never used swap (its ``VmSwap`` stayed 0), but the margin on this machine is about
2 GiB. The flow now preloads jemalloc for the route stage (``scripts/flow_stage.sh``,
``ROUTER_ALLOCATOR`` in the Makefile; Debian's ``libjemalloc2``), so that the later
iterations, which touch fewer workers, do not keep the first iterations' peak.

The router's schedule
~~~~~~~~~~~~~~~~~~~~~

The router's schedule of iterations, read from this OpenROAD build by calling its
``drt::strategy`` function under gdb with the router's default costs (8 and 32):
iterations 0, 1 and 2 rip up and route every net in workers of 7 cells (offsets 0, -2
and -5), iterations 3 to 16 and 18 to 24 work only where violations are, and iteration
17 rips up everything again, without the global-route guides. Each full iteration holds
a batch of every fourth worker of the die, so its peak follows the die's area and the
margin round each worker. A worker of size 7 spends 75% of its area on that margin;
larger workers would hold less in all, smaller ones more, unless the router caps the
batch (its batch size is not exposed).

OpenROAD's single-step mode (``detailed_route -single_step_dr``, then ``drt::step_dr``
with the nine values of an iteration, then ``drt::step_end``) runs such a schedule
from Tcl; it was tried on the ORFS gcd example first (iterations of size 4, then the
stock iteration 3; no violation left, database written).

Larger workers
~~~~~~~~~~~~~~

The first iteration was run again on the same global route with workers of 14 cells
(``drt::step_dr 14 0 3 8 0 8 0.95 1 1``, 14 threads at nice 5, beside the sign-off of
run r14 on the same cores)::

   [INFO DRT-0199]   Number of violations = 33218.
   [INFO DRT-0267] cpu time = 04:28:42, elapsed time = 00:38:27, memory = 4405.25 (MB), peak = 26171.64 (MB)

.. list-table::
   :header-rows: 1

   * - first iteration, release run's global route
     - workers of 7 cells (stock)
     - workers of 14 cells
   * - router's peak
     - 46,257 MB
     - 26,172 MB
   * - violations after it
     - 46,386
     - 33,218
   * - CPU time
     - 4 h 47 min 54 s
     - 4 h 28 min 42 s

The peak fell by 43%, close to what the margins give (each worker of 14 cells holds
(7.98 + 4)^2 um^2 for four workers of 7 holding 4 x (3.99 + 4)^2), and the first
iteration left fewer violations for less CPU time; its elapsed time is not comparable,
since the sign-off took the same cores. ``flow/route_schedule.tcl`` now runs the
router's own schedule step by step with the iterations that rip up every net (0, 1, 2
and 17) in workers of 14 cells and their offsets scaled alike, and the rest as they
were (``ROUTE_FULL_SIZE`` in ``flow/route.mk``).

Run r14: detailed routing
-------------------------

``make signoff`` went on in r14's build folder from detailed routing (flow b7169d9 with
the jemalloc change, 14 threads on cores 0 to 13, the swap files still in place, and the
machine's used memory and swap read every 10 s). The stages up to global route were
kept by their stamps. The router's iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
     - router's peak so far (MB)
   * - 0 (every net, size 7)
     - 46,322
     - 23 min 41 s
     - 46,720
   * - 1 (every net)
     - 6,724
     - 32 min 17 s
     - 46,871
   * - 2 (every net)
     - 4,839
     - 21 min 35 s
     - 46,871
   * - 3
     - 131
     - 11 min 32 s
     - 46,871
   * - 4
     - 7
     - 1 min 32 s
     - 46,871
   * - 5, 6
     - 2, 2
     - 57 s
     - 46,871
   * - 7
     - 0
     - 2 min 4 s
     - 46,871

The stage took 1 h 37 min 45 s (``Peak memory: 47995996KB`` from the flow's timer)
and left no violation; the release run's route had left one after 20 iterations, the
M4 spacing at the junction of the two vertex stores, which now stand 2.16 um apart.
The machine's used memory reached 47,537 of 48,327 MB at the peaks of iterations 1
and 2, with up to 750 MB in swap: jemalloc alone does not bring the router within a
machine without swap.

Run r14: routed timing and the ECO
----------------------------------

Fill and the final report followed (the flow's GDS and 6_final.odb), then the
threshold-voltage ECO of ``make signoff`` (``scripts/eco_stage.sh``, on the ECO's own
extraction)::

   ECO RESULT
                            before        swapped
   setup WNS (ps)           -153.5          -62.0
   setup TNS (ps)         -13762.4         -226.5
   hold WNS (ps)             -26.8          -26.8
   slew violators              704            715
   cap violators                 0              0
   cells                    155258         155258

On a fresh global route the same netlist had read -79.9 ps, TNS -4.45 ns and hold
-33.9 ps (``runs/route-5.rst``). ``scripts/route_correlation.tcl`` on the 40 worst
routed endpoints (routed with the flow's SPEF, then a fresh global route of 5_1_grt.odb)
puts every one of them 73 to 78 ps worse routed: the hit register -153.5 against -79.9,
lane 1's window row owners about -127 against about -50. On the hit path the launching
clock arrives 27 ps earlier routed and the capturing one 32 ps earlier, which nearly
cancel; the data path is 64.5 ps longer, in the pair mask broadcast (the stage that
drives the longest wire, ``load_slew3005``, 152.6 ps on the global route and 174.8 ps
routed, ``wire3004`` 66.1 and 78.6 ps) and in the row logic behind it. On the release
run the same comparison had found routed within 14 ps of a fresh route
(``runs/route-4.rst``); on r14 the gap is 74 ps. Repair at global route carried no
margin, so section 1's aim, routed within about 10 ps of global route, is not met.

Run r14: sign-off
-----------------

``signoff`` 1.6d ran on r14's ``release_eco`` (14 jobs; the detailed-routing trial below
shared the cores for most of it) and ended::

   SIGNOFF FAIL bulbul_atw (not signed off): 20 passed; failed: rtl, grid, routing, ir, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - r14 (this run)
     - release_eco (``runs/signoff-2.rst``)
   * - routing
     - no violation; failed only because the pending row for the release layout's
       spacing violation found nothing under it
     - 1 M4 spacing violation at the vertex stores
   * - grid, ir
     - fail: the 36 trunk cells' 72 supply pins on no net (below)
     - pass
   * - slack, setup
     - -62.0 ps at SS, 20 endpoints, TNS -0.232 ns (166 swaps)
     - -37.9 ps, 14 endpoints, TNS -0.158 ns (151 swaps)
   * - slack, hold
     - -26.8 ps at FF (96 endpoints), -11.6 at SS, -9.5 at TT
     - -8.4 ps at FF (81 endpoints)
   * - clocks, slew at TT
     - 166.8 ps, 335 pins over 60 ps
     - 148.0 ps, 470 pins
   * - electrical, slew at SS
     - 714 pins over 320 ps, worst 592.5 ps
     - 457 pins, worst 459 ps
   * - rtl
     - 518 of 25,959 registers differ (494 in the filters' packed words, 24 without a
       partner), 17 undecided, 5 RTL registers without a partner; the vertex store
       macro inputs now match
     - 2,094 of 25,354 (among them 1,056 window registers without a partner and 462
       filter registers), 581 RTL registers without a partner, 4 macro inputs
   * - record
     - setup slack and excepted endpoints (6,152 against 6,150) moved
     - the figures of r10 (its record)

Grid and ir failed on one cause: ``cts_pre.tcl`` creates the trunk's cells, then holds
them (dont_touch) for the tree builder, and ``cts_post.tcl`` holds them again for
timing repair. ``global_connect`` skips a held cell (``ODB-0383 ... is marked do not
touch and will be skipped in global connections``, seen on r14's routed database), so
the flow's later calls never tied them. The ir check stopped on the same pins (``the
current of clktrunk_free0 ... cannot be counted, since their supply pins are on no
supply net``). Both hooks now call ``global_connect`` before holding the cells (9df0041).

The clock-pin slew misses sit again in lane 1's fill-buffer entries: the net of the
worst pin, ``clknet_4_14_0_g_lane[1].u_fill_buffer.g_entry[2].clk_entry``, is a
BUFx12f with 10 sinks spread over 37.96 x 6.75 um. The tree builder's sink
clustering runs at its default diameter, and clock nets have no routing rule; neither
was changed.

With the routed figures worse than the release layout's in setup, hold, clock slew and
electrical, and better in routing and the rtl check, the README's table and
signoff/pending now give r14's figures, as the newest whole run of the current flow,
and name the release layout's where it did better.

Run r14: the project's own checks
---------------------------------

``make signoff`` then ran the project's checks one after another (the Makefile of
bdd56d7; they now run beside the sign-off command) and ended with exit code 2 at
08:56, 3 h 54 min after it started from detailed routing:

.. list-table::
   :header-rows: 1

   * - check
     - result on r14's ``release_eco``
   * - ``make scan-flush``
     - pass: four chains of 8,067, 8,067, 8,066 and 977 flops, each pattern back after
       its length (Icarus, 498 s)
   * - ``make reset-xcheck``
     - pass: 2,542 checks over 400 cycles after reset
   * - ``make pixel-path``
     - pass: 16 cycles on a window hit, budget 18
   * - ``make check-routed``
     - fail: the same 72 supply pins of the trunk's cells on no supply net
   * - ``make skew``
     - fail: clk 123.7 ps at SS (arrivals 500.1 to 623.8 ps; 1st, 5th, 50th, 95th and
       99th percentile 516.9, 522.2, 538.0, 596.4, 610.3 ps), 121.3 ps at TT, 123.3 ps
       at FF, both modes; pclk 44.4, 32.4 and 26.1 ps
   * - ``make design-figures``
     - pass: utilization 58.8% (cells 22,739 um2, taps 241, macros 12,640), SLVT 6.1% of
       146,969 cells, 99.3% of flops behind a clock gate
   * - ``make power``
     - pass: standard cells 44.25 mW on the workload run, 23.39 mW at 90 Hz (52.9%),
       1.83 mW idle (4.1%), TT, macros at their fixed 27.00 mW

Run r14 routed again with workers of 14 cells
---------------------------------------------

r14's global route (the same 5_1_grt.odb) was routed again through the flow's own
``detail_route.tcl`` with ``flow/route_schedule.tcl`` as ``PRE_DETAIL_ROUTE_TCL`` and
``ROUTE_FULL_SIZE`` = 14 (the file of ebd9d3e), 14 threads on cores 0 to 13, jemalloc,
into a folder of its own. The sign-off and the project's checks of r14 ran on the same
cores until 08:56, that is for the first 85 of its 104 minutes.

.. list-table::
   :header-rows: 1

   * - iteration
     - workers of 7 (r14 above): violations after it
     - workers of 14 for iterations 0 to 2: violations after it
     - router's peak so far (MB), workers of 14
   * - 0
     - 46,322
     - 32,710
     - 27,145
   * - 1
     - 6,724
     - 6,605
     - 27,395
   * - 2
     - 4,839
     - 5,514
     - 27,395
   * - 3 (size 7, violations only)
     - 131
     - 152
     - 31,774
   * - 4
     - 7
     - 15
     - 31,774
   * - 5
     - 2
     - 0
     - 31,774
   * - 7
     - 0
     - (ended after 5)
     -

The run ended with no violation after iteration 5 (``Elapsed 1:44:06, peak
32536904KB``), 1,163,160 um of wire and 1,614,252 vias against 1,168,912 um and
1,683,878 for r14's own route. Both routed databases (5_2_route.odb, before fill) were
extracted the way the ECO extracts (``extract_parasitics`` with the platform's rules,
the SPEF read at both corners, propagated clocks; 14 threads in two halves):

.. list-table::
   :header-rows: 1

   * - routed and extracted, before fill and ECO
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - r14, workers of 7
     - -153.5
     - -13.76
     - -26.8
   * - r14, workers of 14 for iterations 0 to 2
     - -132.9
     - -10.46
     - -19.2

The first row equals the ECO's ``before`` figures above, so the two are read alike.
The larger workers also gave shorter routes on the worst paths; whether that holds
past one run was not tried. Its peak, 32.5 GB resident, came in iteration 3, which
works only where violations are but in workers of 7 cells; iterations 0 to 2 stayed
at 27.4 GB. That leaves about 14 GB of the machine's 47.2 GiB to the router alone.
With r14's sign-off and the first-iteration trial beside it, the machine's used memory
reached 47.5 GB at one point and its swap in use 115 MB; the swap files were still in
place, so a run without them is what the closing run has to show.
