Run r14: the closure changes through global route
=================================================

Run r14 is ``make signoff`` from an empty build folder at f84bf36 on 14 threads, with
the changes since the release run: the frozen outline with the vertex macros 2.16 um
apart, the row gates opened by the row select, the designed clock trunk and the
global-route repair that ends on fresh routes. The machine had the hand-made 24 and
16 GB swap files in place. Its global-route stage stopped with RSZ-3006 (repair could
not buffer the enable net of a root gate that the tree stage had left dont_touch), and
went on from its saved clock tree with the gates released (b7169d9, ``make flow-grt``;
every earlier stage was kept by its stamp).

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - elapsed
     - figures
   * - synthesis
     - 3 min 52 s
     -
   * - floorplan and placement
     - about 11 min
     - HPWL 904,211 um after detailed placement (release run 897,706), setup -7.2 ps
       after placement repair
   * - clock tree
     - 18 min 50 s, 3.1 GB
     - trunk trim to branch means of 528 to 544 ps, balance target 568.1 ps, group means
       9.1 ps early to 65.6 ps late (133 moves, 1,503 buffers with the trim), 7,812
       hold buffers (release run 5,939), setup -154.7 ps (TNS -0.65 ns) on the fill root
       gate's enable, hold +10.0 ps
   * - global route and repair
     - 69 min, 5.4 GB
     - no overflow after the first route (27.4% of the resource, 1,440,796 um, 3 min
       31 s), setup -203.4 ps and TNS -8.0 ns before repair, -79.9 ps, hold -33.9 ps
       and TNS -4.45 ns on the last fresh route

Global route
------------

The first route needed extra iterations to clear its overflow and ended with none.
Slew repair inserted 435 buffers in 233 nets, setup repair reached +0.09 ps on its own
incremental routes, and hold repair inserted 1,327 buffers. The stage then read the same
netlist on the incremental routes and on a fresh route of the whole design::

   Global-route repair, incremental routes:
   worst slack max -7.67
   worst slack min -12.44
   tns max -12.89
   Global-route repair, fresh route:
   worst slack max -74.27
   worst slack min -41.15
   tns max -2546.57

So on r14 too the fresh route reads about 67 ps worse for setup and 29 ps worse for
hold than the repair's view of its own result, which is the effect found on the release
run (``route-4.rst``).

The second round of repair on that fresh route again read its result on incremental
routes, and the last fresh route, which gives the guides, read no better::

   Global-route repair, final fresh route:
   worst slack max -79.92
   worst slack min -33.92
   tns max -4446.29

A separate session that routed the saved database again from scratch read the same
three figures. The worst setup path is the open pair mask broadcast: lane 1's
``lookup_request[270]`` (the waiting request's pair mask) through four BUFx16f of 24
to 30 loads into ``hit``, -79.9 ps, with the capture clock 38 ps earlier than the
launch. Next come row 61 of lane 1's window, its gate enable (-75.9 ps) and its owner
bits' D pins (-65 to -70 ps), where the predictor's write still arrives late. The
worst hold paths are lane 1's bank write data and fill buffer data (-33.9 ps and
-22.8 ps) and scan inputs in the window rows (about -15 ps).

So the stage now reports what a fresh route reads, but a repair judged on incremental
routes does not converge towards it: each round gains on its own routes and loses the
gain on the next fresh route. A repair with a setup margin of the measured gap, or
rounds that each end on a fresh route, were not tried.

Detailed routing
----------------

One router iteration was run as a saved part (``make route-part ROUTE_PART_ITER=1``,
14 threads) to read its memory against the release run's first iteration, with the
swap files in place. The router's own figures at the same points of its first
iteration:

.. list-table::
   :header-rows: 1

   * - elapsed in iteration 0
     - release run (GB)
     - r14 (GB)
   * - about 1 min
     - 17.8
     - 18.4
   * - about 2 min
     - 29.7
     - 30.4
   * - about 4 min
     - 35.4
     - 36.1
   * - about 5 min
     - 35.7
     - 36.0

The iteration ended with 46,322 violations (release run 46,386) after 23 min 18 s, at a
peak of 47.7 GB (release run 47.8 GB)::

   [INFO DRT-0199]   Number of violations = 46322.
   [INFO DRT-0267] cpu time = 05:01:21, elapsed time = 00:23:18, memory = 44790.51 (MB), peak = 47698.33 (MB)
   Route part: 35853 violations remain

The machine's used memory reached 48.3 GB of 47 GiB with up to 2.9 GB in swap, so
this iteration would not fit without swap either. The trunk, the extra hold buffers
(over 9,100 against about 7,000 on the release run) and the new global route changed
neither the memory nor the first iteration's violation count. The part is saved as
``5_2_route_part.odb``.

A first attempt of the same part with ``MALLOC_ARENA_MAX=2``, which bounds the C
library's per-thread heaps, was stopped in pin access: after about 13 minutes it had
done 20,000 to 30,000 of the 81,871 pin groups, where the default allocator did 70,000
in 4 minutes (about 620% of the CPU where the router uses up to 1,400%). It was not seen to route.

Not run: the rest of detailed routing, fill, the ECO, the whole sign-off and the
project's own checks on r14. The stages up to global route are saved with their stamps, so
``make signoff`` at b7169d9 goes on from detailed routing.
