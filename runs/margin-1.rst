Margins, timing-driven placement and the tree builder (trials t1 to t6)
=======================================================================

Every trial below starts from the RTL with the window's pair-mask copies (4a74c82,
``runs/window-1.rst``) and stops at global route, where the flow's last step is a fresh
route (``flow/grt_repair.tcl``). Trials at the same placement share it: t2 took t1's
placed database, and t4 to t6 took t3's. Thread counts differ between trials, and the
placer and router give other results at another count.

.. list-table::
   :header-rows: 1

   * - trial
     - global placement
     - setup margin, hold repair's setup guard
     - slew and cap margin at global route
     - tree builder
     - threads
   * - release 1.0
     - wirelength
     - 0, 0
     - 0
     - flow's
     - 14
   * - t1
     - wirelength
     - 0, 0
     - 0
     - flow's
     - 6
   * - t2
     - t1's placement
     - 20 ps, 20 ps
     - 20%
     - flow's
     - 6
   * - t3, t4
     - timing-driven
     - 20 ps, 20 ps (t4)
     - 20%
     - flow's
     - 8
   * - t5
     - t3's placement
     - 20 ps, 0
     - 20%
     - flow's
     - 6
   * - t6
     - t3's placement
     - 20 ps, 20 ps
     - 20%
     - ``-no_obstruction_aware``
     - 8

The margins come from the comparison of the release run's global route with its routed
layout (``runs/correlation-1.rst``): 91% of the routed setup misses lay within 20 ps of
failing on the fresh route, and the worst routed paths carried three hold buffers in
series on a setup-critical broadcast. The flow's repair calls had passed no
``-setup_margin``, so ``SETUP_SLACK_MARGIN`` reached none of them; they now pass it to
setup repair and, as the guard that keeps hold buffers off paths with less setup slack,
to hold repair. The tree builder's option is the fix of ``runs/cts-5.rst``.

Results
-------

Setup WNS and TNS at the slow corner, hold WNS at the fast corner, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - point
     - release 1.0
     - t1
     - t2
     - t4
   * - HPWL after detailed placement (um)
     - 876,925
     - 891,221
     - (t1's)
     - 852,970
   * - setup after placement repair
     - -7.2 ps, -0.073 ns
     - +0.03 ps, 0
     - (t1's)
     - +8.8 ps, 0
   * - after the tree: setup, TNS, hold
     - -154.7 ps, -0.648 ns, +10.0 ps
     - -236.2 ps, -1.348 ns, +10.0 ps
     - -188.8 ps, -0.976 ns, -37.5 ps
     - -83.0 ps, -0.286 ns, +10.0 ps
   * - global route, ahead of repair
     - -203.4 ps, -8.02 ns
     - -195.3 ps, -31.21 ns
     - -167.2 ps, -18.65 ns
     - -84.5 ps, -0.349 ns
   * - final fresh route: setup, TNS, hold
     - -79.9 ps, -4.446 ns, -33.9 ps
     - -102.2 ps, -1.289 ns, -43.5 ps
     - -72.4 ps, -0.411 ns, -57.8 ps
     - -32.5 ps, -0.047 ns, -21.7 ps

All ended without global-route overflow. Timing-driven global placement took 1,693 s
against 145 s for the wirelength-driven one on t1, most of it in the placer's first
repair pass (about 20 minutes, the stall that had kept it off). It left 156 failing
endpoints to the resize step, which ended at +8.8 ps in 23 s (t1: 5,530 endpoints,
262 s). With the
pair-mask copies in, the timing-driven placement is usable, and it gives the largest
single gain of these trials.

On t2 the hold guard with a poor setup state left hold at -37.5 ps after the tree (the
repair stopped with RSZ-0064) and at -57.8 ps on the final route, in lane 1's fill-buffer
entries, whose clock arrives late through the wide leaf nets of ``runs/cts-5.rst``. On
t4, whose setup after the tree was far better, hold repair reached +10.0 ps after the
tree with 6,919 buffers and the final route read -21.7 ps.

t5 and t6
---------

t5 repeats t4 without the hold guard, on six threads. After the tree it read -83.0
ps, TNS -0.305 ns and hold +10.0 ps, as t4 did. At global route its repair ended on
the incremental routes at +4.8 ps, and the first fresh route read +4.2 ps with no
failing endpoint and hold -28.9 ps. The second repair then resized 104 cells and added
337 hold buffers, and after their legalization the final fresh route read -43.8 ps, TNS
-0.443 ns and hold -68.2 ps. The last repair's own view and the final route were 64 ps
apart in setup and 78 ps in hold, so the order of the last steps in
``grt_repair.tcl`` (repair, legalization, one more fresh route) costs as much as any
setting here. The guard stays, since t4's final route is the better one, but the two
trials differ in thread count too.

t6 repeats t4 with the tree builder's ``-no_obstruction_aware``, on eight threads from
t3's placement. After the tree it read -67.5 ps, TNS -0.244 ns and hold +10.0 ps (6,968
hold buffers), against t4's -83.0 ps and -0.286 ns. Its global route was not run: the stage's
log file had been removed by a restart of the trial, so ORFS's step after the tree failed
on it and the chain stopped ahead of global route. The option's routed effect is not
known.

Flow changes
------------

``GPL_TIMING_DRIVEN`` is 1, ``SETUP_SLACK_MARGIN`` 20 ps in every setup and hold repair
after the tree and at global route, ``SLEW_MARGIN`` and ``CAP_MARGIN`` 20% in the repair
at global route, and ``CTS_ARGS`` carries ``-no_obstruction_aware``, together as on t6.
None of these trials was routed, so the routed slack, the clock-pin slew and the skew with these
settings are not known; a closing run from an empty build folder has not been made
with them.
