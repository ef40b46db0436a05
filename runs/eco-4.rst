Route of the full-mode ECO's change: the router's incremental rip-up mode
=========================================================================

``runs/eco-3.rst`` ended with the route of the change unsolved: in the flow's routing
schedule the detailed router drew the whole release layout again, and its stock
command took 39 GB within six minutes. This record reads what the router does with
the wires of a routed database, and tries the answer on the release layout.

What the router keeps
---------------------

``runs/eco-4/drt_probe.tcl`` reads the routed database of the ORFS ``gcd`` example for
ASAP7 (``5_2_route.odb``, 431 routed nets), removes the wires of five signal nets and
routes again; ``runs/eco-4/net_diff.py`` compares each net's ``ROUTED`` statement in the
DEF before and after (it stops on a file without a ``NETS`` section, and was seen to do
so). One run each, on one thread:

.. list-table::
   :header-rows: 1

   * - form of the route
     - nets with the same wires
     - nets drawn anew
     - nets left without a route
   * - stock ``detailed_route``
     - 422
     - 9
     - 0
   * - single step, first step in rip-up mode 0 (only nets at violations)
     - 424
     - 2
     - 5
   * - single step, first step in rip-up mode 1 (every net)
     - 180
     - 251
     - 0
   * - single step, first step in rip-up mode 3
     - 422
     - 9
     - 0
   * - every signal net's wire removed, stock command
     - 172
     - 259
     - 0

The five nets whose wires were removed count among those drawn anew. The stock
command keeps the wires of unchanged nets: it starts in the router's incremental
rip-up mode (3) when the database is routed, and the same mode given to the
single-step command gives the same result. The flow's schedule
(``flow/route_schedule.tcl``) starts in mode 1, as the stock schedule does for an
unrouted database, and so draws every net anew; that is the full-length reroute of
``runs/eco-3.rst``. Mode 0 leaves the five nets unrouted. So the router has an
incremental mode; the earlier record's statement that it has none was wrong.

On the release layout
---------------------

The repaired database of ``runs/eco-3.rst`` (``eco_patched.odb``: 711 cells added, 27
resized, 3,952 nets without wires) got the fresh global route of ``flow/eco.tcl`` (4,663
nets, 101,127 um) and a first step in mode 3 in workers of 14 cells, on eight threads,
at nice 19 beside the first steps of the closing run:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - track assignment
     - 724,157 vertical and 542,064 horizontal wires (every guide, as before)
   * - first step, mode 3, size 14
     - 1,847 s, peak 27.9 GB; 12,364 violations (shorts 4,515, metal spacing 2,286,
       end-of-line keep-out 2,723, on M2 to M6)
   * - second step, mode 0, size 7
     - 46.7 GB at 20% after 12 minutes; killed by the kernel for memory (the trial
       ran with the highest OOM score, so the closing run went on)

Against the full reroute of ``runs/eco-3.rst`` (53,606 violations at 30% of its first
iteration), the first step leaves a quarter of the violations at the end of its
iteration; but 12,364 is far above what 738 moved and 711 new cells should leave, and
the step took as long as a full iteration. Where the violations lie (between new and
kept wires, or on the kept wires of moved cells' neighbours) was not read.

Change
------

``flow/route_schedule.tcl`` gets an ECO form of the schedule, which ``flow/eco.tcl``
selects: a first step in mode 3 and every later step ripping up only around
violations (mode 1 becomes mode 2), all in workers of the full size (``ROUTE_FULL_SIZE``,
14), since the size-7 step did not fit. The ECO form has not run to its end on the
full-size layout, so ``make signoff`` keeps the threshold-voltage ECO.

Not checked: the ECO form's later steps at size 14 (memory and convergence); where
the 12,364 violations lie; the stock command's memory with workers of 14 cells (its
size is not an option of the command).
