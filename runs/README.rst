Runs
====

Each row is one flow run of ``bulbul_atw`` at 943 ps, SS corner, with its flow variant
under ``build/flow``. Rows that stop at detailed placement give its slack with ideal
clocks (``3_detailed_place.rpt``, or OpenSTA on ``3_place.odb`` where the record says
so). Clock-tree rows give the slack after the tree and repair, with propagated clocks
and placement parasitics, and global-route rows the router's overflow. The routed row
gives the flow's final report (``6_finish.rpt``: extracted parasitics, slow corner for
setup, fast for hold) and the router's own violation count; the sign-off's figures for
the same layout are in ``signoff-1.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - design area (um2)
     - record
   * - base
     - c61af1d
     - detailed placement
     - -1,229
     - -5,977
     - not run
     - not run
     - not run
     - 32,335 (55%)
     - place-1.rst
   * - r2
     - 6abe0bb
     - detailed placement
     - -869
     - -6,600
     - not run
     - not run
     - not run
     - 33,570 (55%)
     - place-2.rst
   * - r4
     - 025097b
     - detailed placement
     - -253
     - -596
     - not run
     - not run
     - not run
     - 32,854 (55%)
     - place-3.rst
   * - r4
     - 025097b
     - global route
     - -648
     - -907
     - -181
     - 0
     - not run
     - 33,943 (57%)
     - cts-1.rst
   * - r5
     - d9b8aa2
     - detailed placement
     - -161
     - -262
     - not run
     - not run
     - not run
     - 33,056 (55%)
     - place-4.rst
   * - r6
     - 3987d0b
     - detailed placement
     - -40.4
     - -1.1
     - not run
     - not run
     - not run
     - 32,383 (54%)
     - place-5.rst
   * - r5
     - d9b8aa2
     - clock tree and hold repair
     - -797
     - -576
     - -140
     - not run
     - not run
     - not read
     - cts-2.rst
   * - r6
     - 3987d0b
     - clock tree, setup and hold repair
     - -70
     - -0.7
     - -105
     - not run
     - not run
     - not read
     - cts-2.rst
   * - r6
     - 3987d0b
     - global route (no repair)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - route-1.rst
   * - r7
     - 39c2786
     - clock tree with balance step, setup and hold repair
     - -38
     - -0.5
     - -207
     - not run
     - not run
     - 34,630
     - cts-3.rst
   * - r10
     - 5b6a4a3
     - clock tree with balance step, setup and hold repair
     - -39
     - -0.2
     - +10 (margin)
     - not run
     - not run
     - not read
     - cts-3.rst
   * - r10
     - 5b6a4a3
     - global route (no repair)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - cts-3.rst
   * - r10
     - 2fb02f9
     - detailed route (two iterations, not clean), fill, finish, GDS
     - -211
     - -83.7
     - -45.7 (fast)
     - 0
     - 11,289
     - 35,167 (58%)
     - route-1.rst, signoff-1.rst
   * - r11
     - 09ea993
     - global route of r10's tree with repair, M2 and M3 freer
     - -21.7
     - -0.25
     - -12.1 (fast)
     - 0
     - not run
     - 35,142 (58%) before repair
     - route-2.rst
   * - r11
     - 09ea993
     - detailed route, two iterations (45,750 after the first)
     - not read
     - not read
     - not read
     - 0
     - 7,054
     - not read
     - route-2.rst
   * - r12
     - 8545be1
     - detailed placement, synthesis keeping names and state codes
     - -115.8
     - -165.0
     - not run
     - not run
     - not run
     - not read
     - rtl-1.rst
   * - release
     - 178d740
     - detailed placement
     - -1.1
     - -0.003
     - not run
     - not run
     - not run
     - not read
     - rtl-1.rst
   * - release
     - 178d740
     - clock tree with balance step, cleanup, setup and hold repair
     - -34.0
     - -0.18
     - +10 (margin)
     - not run
     - not run
     - not read
     - rtl-1.rst
   * - release
     - 7151f4d
     - global route with repair
     - -43.6
     - -0.063
     - +1.85
     - 0
     - not run
     - not read
     - route-3.rst
   * - release
     - 7151f4d
     - detailed route (20 iterations), fill, GDS; flow extraction
     - -117.2
     - -3.30
     - -8.4
     - 0
     - 1
     - 35,269 (58.3%)
     - route-3.rst
   * - release_eco
     - f07ef96
     - threshold-voltage ECO on the routed layout
     - -37.9
     - -0.158
     - -8.4
     - 0
     - 1
     - 35,269 (58.3%)
     - route-3.rst
   * - e1
     - 09d2d10
     - clock tree (earlier tree), five threads
     - -202.2
     - -3.430
     - +10 (6,431 buffers)
     - 23 extra iterations to clear
     - not run
     - HPWL 1,015,993 um
     - cts-4.rst, rtl-2.rst
   * - e3
     - 09d2d10 with ``-nofsm``
     - detailed placement, four threads
     - -8.8
     - -0.048
     - not run
     - not run
     - not run
     - HPWL 1,013,600 um
     - rtl-2.rst
   * - e4
     - 09d2d10 with ``-nofsm``
     - clock tree (designed trunk), four threads
     - -87.2
     - -0.524
     - +10 (7,501 buffers)
     - not run
     - not run
     - not read
     - cts-4.rst
   * - r13
     - 09d2d10
     - stopped in the clock tree stage
     - +1.9 after placement repair
     - not read
     - not run
     - not run
     - not run
     - HPWL 1,038,222 um
     - rtl-2.rst
   * - r14
     - f84bf36
     - global route (flow b7169d9)
     - -79.9 (fresh route)
     - -4.446
     - -33.9
     - 0
     - not run
     - HPWL 904,211 um
     - route-5.rst
   * - r14
     - f84bf36
     - detailed route (iterations 0 to 7, flow bdd56d7), fill, GDS; ECO's extraction
     - -153.5
     - -13.76
     - -26.8
     - 0
     - 0
     - 35,620 (58.8%)
     - route-6.rst
   * - r14 release_eco
     - f84bf36
     - threshold-voltage ECO (166 swaps); sign-off
     - -62.0
     - -0.232
     - -26.8
     - 0
     - 0
     - 35,620 (58.8%)
     - route-6.rst
   * - r14 route14
     - f84bf36
     - detailed route of r14's global route, full rip-up iterations in workers of 14 cells (ebd9d3e); extracted before fill
     - -132.9
     - -10.46
     - -19.2
     - 0
     - 0
     - not read
     - route-6.rst
   * - release 1.0
     - f84bf36
     - global route (``make signoff`` at bad1970, from an empty build folder)
     - -79.9 (fresh route)
     - -4.446
     - -33.9
     - 0
     - not run
     - not read
     - release-1.rst
   * - release 1.0
     - f84bf36
     - detailed route (iterations 0 to 5), fill, GDS; ECO's extraction
     - -131.2
     - -10.50
     - -19.2
     - 0
     - 0
     - not read
     - release-1.rst
   * - release 1.0 release_eco
     - f84bf36
     - threshold-voltage ECO (114 swaps); sign-off
     - -62.5
     - -0.076
     - -19.2
     - 0
     - 0
     - 35,620 (58.8%)
     - release-1.rst
   * - release 1.0 ECO trial
     - f84bf36
     - full-mode ECO repair on release_eco with the sign-off's SPEF (d00dcab); route of the change not finished
     - +0.1 (placement estimates on changed nets)
     - 0.000
     - +10.0
     - not run
     - not run
     - not read
     - eco-3.rst
   * - t1
     - 4a74c82
     - global route (six threads)
     - -102.2 (fresh route)
     - -1.289
     - -43.5
     - 0
     - not run
     - HPWL 891,221 um
     - window-1.rst
   * - t2
     - 4a74c82
     - global route from t1's placement, 20 ps setup margin and hold guard, 20% slew margin
     - -72.4 (fresh route)
     - -0.411
     - -57.8
     - 0
     - not run
     - not read
     - margin-1.rst
   * - t4
     - 4a74c82
     - global route, timing-driven placement (t3) and t2's margins, eight threads
     - -32.5 (fresh route)
     - -0.047
     - -21.7
     - 0
     - not run
     - HPWL 852,970 um
     - margin-1.rst
   * - t5
     - 4a74c82
     - global route, t4 without the hold repair's setup guard, six threads
     - -43.8 (fresh route)
     - -0.443
     - -68.2
     - 0
     - not run
     - not read
     - margin-1.rst
   * - t6
     - 4a74c82
     - clock tree, t4 with ``-no_obstruction_aware``, eight threads
     - -67.5
     - -0.244
     - +10.0
     - not run
     - not run
     - not read
     - margin-1.rst
   * - r15 (closing run)
     - 4a74c82 (flow 40e5138)
     - make signoff from an empty build folder: routed, threshold-voltage ECO, sign-off and own checks
     - +24.5 after the ECO (ECO stage's extraction); the sign-off finds no setup miss
     - 0.000
     - -16.9 (sign-off, FF)
     - 0
     - 0
     - 34,967 (58%)
     - closing-1.rst
   * - r15 full-mode ECO (variant ``release_fix``)
     - 4a74c82 (ECO bcae306)
     - the ECO stage of ``make signoff-layout`` on r15's vt-ECO layout: clock-pin slew twins, slew and hold repair, every net routed again on the kept guides, 14 threads
     - +21.4 (ECO stage's extraction)
     - 0.000
     - -13.4 (FF, 38 endpoints)
     - not run (incremental)
     - 0
     - not read
     - eco-5.rst
   * - t1 (ECO trial on r15)
     - 4a74c82 (ECO bcae306 before ``ECO_ROUTE=all``)
     - the same repair at a 5 ps hold margin, route of the change alone; stopped with DRT-1231 in the first step
     - not read
     - not read
     - +5.1 before the route
     - not run (incremental)
     - 4,151 at 60% of the first step
     - not read
     - eco-5.rst
   * - r15 hold round (variant ``release_hold``)
     - 4a74c82 (ECO a37a762)
     - the hold round of ``make signoff-layout`` on ``release_fix``: 3 clock nets split again, 17 slew buffers, 192 hold buffers, the change alone routed (second attempt, after DRT-1231 on the first), 14 threads
     - -13.8 (ECO stage's extraction, lane 1's window ``hit``)
     - -0.014
     - +0.6 (FF)
     - not run (incremental)
     - 0
     - not read
     - eco-6.rst
   * - r15 full round, route of the change alone (trial)
     - 4a74c82 (ECO a37a762)
     - the full round of ``release_fix`` from ``release_eco`` with ``ECO_ROUTE=changed``, 14 threads; no final report, GDS or sign-off
     - -3.8 (ECO stage's extraction)
     - -0.004
     - -15.9 (FF)
     - not run (incremental)
     - 0
     - not read
     - eco-6.rst
   * - r15 second vt ECO (variant ``release_setup``)
     - 4a74c82 (ECO a37a762)
     - 17 threshold-voltage swaps on ``release_hold``, no wire changed
     - +20.3 (ECO stage's extraction)
     - 0.000
     - +0.6 (FF)
     - not run
     - 0
     - not read
     - eco-6.rst
   * - release 1.0 ECO route trial
     - f84bf36
     - route of the full-mode ECO's change, first step in the router's incremental mode at size 14, eight threads; second step killed for memory
     - not read
     - not read
     - not read
     - not run
     - 12,364 after the first step
     - not read
     - eco-4.rst
   * - ci
     - ebf9f16
     - global placement
     - not comparable
     - not comparable
     - not run
     - not run
     - not run
     - 31,788 (54%)
     - none
   * - r16
     - 6c78a3f
     - detailed placement
     - +3.2
     - 0.0
     - not run
     - not run
     - not run
     - not read
     - closing-2.rst
   * - r16
     - 6c78a3f
     - clock tree, setup and hold repair
     - +20.8
     - 0.0
     - +10.0
     - not run
     - not run
     - not read
     - closing-2.rst
   * - r16
     - 6c78a3f
     - global route (final fresh route after repair)
     - -89.5
     - -4.13
     - -7.0
     - 0
     - not run
     - not read
     - closing-2.rst
   * - r17
     - 6c78a3f
     - global route (final fresh route after repair)
     - -89.5
     - -4.13
     - -7.0
     - 0
     - not run
     - not read
     - closing-3.rst
   * - r17
     - 6c78a3f
     - routed, before the ECO stages (the vt stage's own extraction)
     - -61.7
     - -1.38
     - -16.0
     - 0
     - 0
     - not read
     - closing-3.rst
   * - r17
     - 6c78a3f
     - threshold-voltage ECO (variant release_eco, its own extraction)
     - -9.6
     - -0.010
     - -16.0
     - 0
     - 0
     - not read
     - closing-3.rst
   * - r17
     - 6c78a3f
     - full-mode ECO, every net routed again (variant release_fix, its own extraction)
     - -16.2
     - -0.036
     - -6.8
     - 0
     - 0
     - not read
     - closing-3.rst
   * - r17
     - 6c78a3f
     - hold round, the change routed again (variant release_hold, its own extraction)
     - -16.4
     - -0.044
     - +6.2
     - 0
     - 0
     - not read
     - closing-3.rst
   * - r17
     - 6c78a3f
     - second threshold-voltage ECO (variant release_setup, its own extraction)
     - -16.4
     - -0.036
     - +6.2
     - 0
     - 0
     - not read
     - closing-3.rst
   * - r18
     - 6c78a3f
     - routed r17 layout, threshold-voltage ECO again (variant release_eco, its own extraction)
     - -9.6
     - -0.010
     - -16.0
     - 0
     - 0
     - not read
     - closing-4.rst
   * - r18
     - 6c78a3f
     - full-mode ECO with the load-slew step, every net routed again (variant release_fix, its own extraction)
     - -23.5
     - -0.024
     - -4.7
     - 0
     - 0
     - not read
     - closing-4.rst
   * - r18
     - 6c78a3f
     - hold round, the change routed again (variant release_hold, its own extraction)
     - -26.3
     - -0.026
     - +3.8
     - 0
     - 0
     - not read
     - closing-4.rst
   * - r18
     - 6c78a3f
     - second threshold-voltage ECO (variant release_setup, its own extraction)
     - +23.1
     - 0.000
     - +3.8
     - 0
     - 0
     - not read
     - closing-4.rst

The ci row is the clean-checkout run of ``make ci``: 130,349 synthesized cells, scan
chains of 7,380, 7,380, 7,380 and 977 flops, and the floorplan check passed. Its slack
is read before ``repair_design`` and so says nothing about the design.

``signoff.csv`` is written by ``signoff run signoff/bulbul_atw.toml --record``; the
committed one comes from the sign-off run with ``--record`` on r18's layout after its
four ECO stages (``make signoff SIGNOFF_RECORD=1``, ``closing-4.rst``), which replaced
r15's (``eco-6.rst``), and the sign-off's record check holds later runs to it. ``route-r10.png`` is the flow's picture of r10's
routed layout (``final_routing`` of the final report, scaled down), with the router's
violation markers in white. ``route-release.png`` is the same picture of the release run's
routed layout (``route-3.rst``), ``route-r14.png`` of r14's (``route-6.rst``), and
``route-release1.png`` of the release 1.0 run's (``release-1.rst``), and ``route-r15.png``
of closing run r15's layout after its ECO (``closing-1.rst``), ``route-fix.png`` of
r15's layout after the full-mode ECO (``eco-5.rst``), and ``route-setup.png`` of r15's
layout after all four ECO stages (``eco-6.rst``), which the README shows.

r16 is the layout of the repaired RTL (``rtl-3.rst``); it was stopped in detailed
routing and its build folder is gone. r17 is the same run again from an empty build
folder (``closing-3.rst``), identical to r16 up to global route, and
``route-r17.png`` is the flow's picture of its layout after the four ECO stages
(``final_routing`` of ``release_setup``, scaled down). r18 is r17's routed layout
through the four ECO stages again with the load-slew step (``closing-4.rst``), and
``route-r18.png`` is the same picture of its ``release_setup``, which the README shows. Trials t1 to t6 run the RTL with the pair-mask copies to global route with the flow
changes of ``margin-1.rst``; t5 and t6 are described there.

Runs e1 to e4 are trials beside the closure work on a placed netlist: e2 placed the
netlist with array words as registers (-25.9 ps after placement repair), and an e4 with
both synthesis changes was stopped in placement repair at -427 ps (``rtl-2.rst``).
Their HPWL is read after detailed placement, against 897,706 um for the release run.

``synth-1.rst`` records the first synthesis and the cell count behind the
specification's planned size. ``place.png`` is the placement of run r6: cells coloured
by unit, flow-added cells grey, macros dark blue with their pin edge in yellow.
