Closing run r17: the repaired RTL, routed
=========================================

r17 is ``make signoff SIGNOFF_FLOW_CPUS=0-13`` at aec64f9 (RTL of 6c78a3f, the repairs
of ``rtl-3.rst``) from an empty build folder, on a machine of 15 cores and 47 GiB
without swap, started at 09:29 on 2026-12-28. r16 (``closing-2.rst``) was the same run
on another machine; it was stopped in detailed routing and its build folder is gone.
The flow ran on 14 threads on cores 0 to 13.

r17 repeated r16 exactly up to global route: +3.23 ps after placement, 4,837 hold
buffers and +20.76 / +10.00 ps after the clock tree, +19.38 / -8.14 ps on the
incremental routes of the global-route repair, and -89.50 ps, TNS -4128.46 ps, hold
-6.98 ps on the final fresh route.

The run was stopped during the full-mode ECO stage's route and continued with
``make signoff SIGNOFF_FLOW_CPUS=0-13 OWN_CHECK_CPUS=8-14 SIGNOFF_RECORD=1`` at
75c93f7 (flow, scripts and RTL as at aec64f9) at 16:45 on 2026-12-28. Every flow stage
and the threshold-voltage ECO were kept by their stamps, and the full-mode stage ran
again from its start.

.. list-table:: Stage times (from the flow's logs)
   :header-rows: 1

   * - stage
     - r17
     - r16
     - r15
   * - synthesis
     - 6 min 49 s
     - 9 min 10 s
     - 4 min 17 s
   * - floorplan, macros, taps, grid
     - 1 min 55 s
     - 2 min 40 s
     - 1 min 11 s
   * - placement
     - 46 min
     - 1 h 8 min 30 s
     - 33 min 40 s
   * - clock tree
     - 24 min
     - 34 min 33 s
     - 21 min 18 s
   * - global route with its repair
     - 54 min
     - 1 h 20 min 26 s
     - 54 min 21 s
   * - detailed route
     - 1 h 54 min 9 s (peak 32.9 GB)
     - stopped
     - 1 h 35 min for iterations 0 to 5
   * - fill, final report, GDS
     - 7 min
     - not run
     - not in this record
   * - threshold-voltage ECO (``release_eco``) with its final report and GDS
     - 16 min
     - not run
     - 14 min
   * - full-mode ECO (``release_fix``), repair and route of every signal net
     - 2 h 16 min (route 1 h 53 min)
     - not run
     - 2 h 7 min

Detailed routing
----------------

The router ended with no violation after its iteration with 32,218, then 6,436, 5,350,
131, 14, 2, 2 and 0 violations (``5_2_route.log``). Antenna checking found no net or
pin violation.

The worst fresh global-route path
---------------------------------

We read the final fresh route's worst paths in a short session of our own on
``5_1_grt.odb``, with the layer adjustments of ``flow/grt_pre.tcl`` and the route
arguments of the stage. The session reproduced the stage's figures (setup -89.50 ps,
hold -6.98 ps, TNS -4128.46 ps). Its placement estimate of the same netlist read
-128.97 ps, so the route does not add the loss to a layout that met timing on placement
parasitics. The paths' nets whose route is longest against their bounding box:

.. list-table:: Nets of the 30 worst setup paths, final fresh global route
   :header-rows: 1

   * - net
     - pins
     - bounding box (um)
     - routed (um)
     - ratio
     - worst path (ps)
   * - net10829
     - 24
     - 73.1
     - 200.1
     - 2.74
     - -89.5
   * - net7793
     - 4
     - 110.7
     - 194.4
     - 1.76
     - -89.5
   * - net7792
     - 4
     - 124.5
     - 183.5
     - 1.47
     - -72.7

The worst path passes a 24-pin net routed at 2.7 times its half perimeter. Which repair
left these nets so long, and why the repair before the final route read +20.3 ps, was
not found.

Routed layout and threshold-voltage ECO
---------------------------------------

The vt stage extracted the routed layout itself (no sign-off SPEF) and swapped
thresholds on failing setup paths (``scripts/eco_stage.sh``, mode vt)::

                             before        swapped
    setup WNS (ps)            -61.7           -9.6
    setup TNS (ps)          -1379.0           -9.6
    hold WNS (ps)             -16.0          -16.0
    slew violators               38             38
    cells swapped 195, none added, removed or moved; wires of 146078 nets unchanged

Routed and extracted, the layout read 27.8 ps better than its final fresh global route.
One endpoint is left at -9.6 ps.

Full-mode ECO
-------------

The full stage split 12 clock nets over the 55 ps clock-pin slew bar, then repaired slew
and hold on ``release_eco``::

                             before       repaired
    setup WNS (ps)             -9.6           -9.6
    setup TNS (ps)             -9.6           -9.6
    hold WNS (ps)             -16.0           10.0
    slew violators               38             28
    cells added 800, resized 13, removed 0

Its route of every signal net, run again from the start after a stop, took 6,803 s
(1 h 53 min; 32,661, 6,392, 5,450, 156, 1 and 0 violations, peak 31.6 GB,
``6_eco_route_0.log``). Extracted after the route, by the stage itself::

                             before       repaired         routed
    setup WNS (ps)             -9.6           -9.6          -16.2
    setup TNS (ps)             -9.6           -9.6          -36.4
    hold WNS (ps)             -16.0           10.0           -6.8
    slew violators               38             28             28
    cap violators                 0              0              0
    cells                    154735         155535         155535

The route cost 6.6 ps of setup and 16.8 ps of hold margin, as the new wires of the 800
cells and the rerouted nets around them moved. The hold round and the second
threshold-voltage stage that follow are for exactly these misses.

Hold round and second threshold-voltage ECO
-------------------------------------------

The hold round (``release_hold``, 19:01 to 20:22) split 3 clock nets over the clock-pin
slew bar, buffered 18 nets that ``repair_design`` found over its 20% slew margin (11
buffers) and added 187 hold buffers: 201 cells. Its first route attempt stopped on
DRT-1231 (no access point for the scan-enable pin of ``g_lane[0].u_window``'s
``predict_select[56]`` flop), as on r15; the second routed the change in 2,833 s
(2,930, 595, 12, 2, 2 and 0 violations, peak 26.1 GB). The second threshold-voltage
stage (``release_setup``) swapped 64 cells. Both on the stages' own extraction::

                          release_fix   hold repaired   release_hold   release_setup
    setup WNS (ps)              -16.2           -16.2          -16.4           -16.4
    setup TNS (ps)              -36.4           -36.3          -44.2           -36.3
    hold WNS (ps)                -6.8            10.0            6.2             6.2
    slew violators                 28              28             28              28
    cells                     155,535         155,736        155,736         155,736

The 28 slew violators of every stage since the full-mode ECO's route are the same
pins, 341 to 397 ps against 320 ps. We read them in a session of our own on
``release_fix`` (its ``6_final.odb`` and the stage's post-route SPEF):

.. list-table:: Pins over the slew limit, release_fix
   :header-rows: 1

   * - net
     - driver
     - pins over
     - slew (ps)
     - cause
   * - net10829
     - BUFx10_ASAP7_75t_SL at (209.3, 165.6) um
     - 23
     - 341 to 376
     - the loads stand at x 258 to 273 um, y 157 um, east of lane 1's window macros;
       162 um of wire on M2 to M6 with 162 vias; the driver's own slew is 18 ps
   * - lane 1's interpolator stage-4 clock, ``clknet_1_1_0``
     - BUFx12f_ASAP7_75t_L at (190.5, 144.3) um, in the channel between lane 1's
       window banks 0 and 1
     - 4 leaf buffers
     - 350 to 397
     - 14 leaf buffers at y 172 to 192 um, 260 um of wire on M4 to M7
   * - ``fill_data[805]``
     - OR3x1_ASAP7_75t_R
     - 1 (a window write register)
     - 341
     - 20 fF of wire behind an x1 driver

``repair_design`` judges a net by its driver pin, and each of these drivers meets its
limit, so no stage touched them. net10829 is the 24-pin net that the final fresh global
route already took at 2.7 times its half perimeter. The load-slew step of the ECO
(``flow/eco_load_slew.tcl``) now gives such loads a buffer at their middle. In a trial
session on ``release_fix``, after the clock-pin slew step as in the flow, it added 18
buffers on 21 nets over its bar and took the estimate of the 28 pins to 28 to 77 ps,
and setup from -16.2 to -8.3 ps, on placement-estimated wires for the new nets. It has
not been routed; r17's layout is without it.

Sign-off
--------

``make signoff-check`` started at 20:37 on ``release_setup``. Its sign-off run stopped
at once on the structure check: ``axi_rresp[0]`` is no longer read, since EXOKAY now
counts as OKAY, and the configuration did not list it. We stopped that run, listed
the input under ``[[allow]]`` with its reason (225f926), and ran the sign-off stage
again by hand as ``make signoff-check`` runs it (``scripts/signoff_stage.sh`` with
``--record``, cores 0 to 13) from 20:44 to 21:52. The project's own checks of the
first ``make signoff-check`` ran on through both.

It ended::

    SIGNOFF FAIL bulbul_atw (not signed off): 25 passed; failed: rtl; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of release_setup
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup -16.4 ps at SS on 4 of 52,536 endpoints (36.3 ps in all), from lane
       1's window ``read_stage[70]`` through net10829 into the enable of row 1's clock
       gate; TT +164.2 ps, FF +238.8 ps; hold +11.7, +13.6 and +6.2 ps at SS, TT, FF
   * - electrical
     - open: 28 pins over the 320 ps slew limit at SS and 27 at TT and FF, worst
       lane 1's interpolator stage-4 leaf buffer 18 at 389.8, 386.3 and 395.2 ps; no
       capacitance or fanout miss
   * - rtl
     - fail: 4 of 1,262 macro inputs unmatched (bits 46 and 47 of both vertex stores'
       write data), not on the pending list; 2,158 of 25,607 registers differ, open
       under its row (518 of 26,211 on r15), with 581 RTL and 442 netlist registers
       unpaired. Why r17 differs so from r15 was not read
   * - clocks
     - pass: clock-pin slew 46.96 ps at TT, port skew 30.6 ps against 47.2 ps
   * - ir
     - pass: 2.31% on VDD, 2.12% on VSS, 96.0 mW of which 51.26 mW in the macros
   * - record
     - not compared: with ``--record`` it wrote its 23 figures to ``runs/signoff.csv``;
       we kept r15's figures there, since r17 failed and its setup slack would lower
       the bar
   * - every other check
     - pass, among them equiv, gatesim (24 items), bench, coverage (98.9% of lines,
       96.9% of branches), mutants (29 of 30, 19 of 20), drc (131 of 651 windows),
       lvs, routing, structure, crossings and sdc

The rtl check's macro miss is new. The equiv check and the gate-level bench runs pass
on the same layout, so the four inputs carry what the bench needs, but no proof or
reading of those bits stands behind that. The pending list now names the miss, the
register figure of r17 and the slack and electrical items with the path read above.

.. list-table:: Project's own checks on release_setup
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - pass: 8,151, 8,151, 8,151 and 977 flops, each pattern back after as many shifts
   * - four-state reset
     - pass: 2,542 checks over 400 ``clk`` cycles after reset
   * - pixel path
     - pass: 16 cycles on a window hit, against 18
   * - routed layers
     - pass: 146,990 signal nets on M2 to M7 only
   * - design figures
     - utilization 57.9%, 147,447 cells, SLVT 9.7% (14,237), 99.3% of flops (25,272
       of 25,446) behind a clock gate
   * - skew
     - fail: ``clk`` 148.2 ps at SS, 132.8 at TT, 137.4 at FF against 80 ps; ``pclk``
       31.1, 24.1 and 22.1 ps. At SS the 1st to 99th percentile of arrivals span 71.4
       ps (520.9 to 592.3 ps); the earliest sink is lane 1's interpolator
       ``request_valid`` (498.2 ps), the latest a pair-mask copy register of lane 1's
       interpolator (646.4 ps)
   * - power
     - pass: standard cells at TT 43.81 mW at full load, 23.14 mW (52.8%) at 90 Hz and
       1.94 mW (4.4%) idle, with 27 mW of macros on top (1,403 s)

Views
-----

``make views`` at 5d5a7d7 built the 11 views of ``release_setup`` from 21:54 to 22:07
on two threads, and each was read back and checked: 488 pins and ports, 147,457
instances in both netlists, 148 clock-to-output arcs at FF between 0.55 and 0.64 of
those at SS, latest ``clk`` insertion 636 ps at SS and 428 ps at FF. The views carry
the layout's misses above. ``doc/integration.rst`` now gives r17's figures.
