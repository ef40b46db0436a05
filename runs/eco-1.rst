Repair after routing: trials on gcd, repair part on r10
=======================================================

``make eco`` (``flow/eco.tcl``) repairs a routed variant and writes the result as
another variant's ``6_1_fill.odb`` and ``.sdc``. The ORFS stages then finish it::

   make eco VARIANT=r10 ECO_VARIANT=r10_eco
   make orfs-do-6_report orfs-do-gds VARIANT=r10_eco

The script reads ``6_final.odb`` rather than ``5_2_route.odb``. That is the database
sign-off extracted its SPEF from, so every net in the SPEF exists in it, and it has
every cell on its supplies. The fill in it is removed first and placed again after
the route. The sign-off's ``SS.spef`` is read for the slow corner and ``FF.spef``
for the fast one. A corner without its file is extracted with the flow's rules, in
a session of its own.

The steps, in order:

#. Remove the fill and every clock buffer whose output net has no load, then the
   buffer ahead of it if that is left without load (balance chains).
#. ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` with the
   flow's margins, inside ``global_route -start_incremental``. Nets that repair
   changes are estimated from placement, the others keep the sign-off's parasitics.
#. Lock every cell that repair left as it was, legalize, and unlock.
#. Destroy the detailed wires of every net on a cell that is new, removed, resized,
   moved or connected anew, then ``global_route -end_incremental``.
#. ``detailed_route`` with the flow's arguments, antenna repair as in the route
   stage, fill and ``global_connect``.
#. Extract the result with the flow's rules and print the table below.

The script stops with an error on a database that is not routed, on parasitics that
leave more than 5% of the drivers unannotated, and when the router ends with more
violations than its report on the input (``ECO_DRC_REPORT``). ``ECO_REPAIR_ONLY=1``
stops it ahead of the incremental route and prints the figures after repair.

Trials on gcd
-------------

The ORFS example gcd was built for ASAP7 with our two corners and a clock of 450 ps
(variant ``base``). Three clock buffers that drive nothing were added after the
tree, two of them in a chain. The ECO then read
an SDC with a 950 ps clock, 30 ps of hold uncertainty and a 75 ps slew limit, so that
the routed layout misses setup, hold and slew. Its SPEF stood in for the sign-off's
at both corners. gcd, variant ``eco``, on two CPUs::

                            before       repaired         routed
   setup WNS (ps)           -181.6         -180.4         -180.3
   setup TNS (ps)          -2137.8        -2171.9        -2173.9
   hold WNS (ps)              -7.1            6.2            6.7
   slew violators               25              0              2
   cap violators                 0              0              0
   cells                       508            529            529
   cells added 23, resized 0, removed 2 (dead clock buffers 2), fill removed 265
   router violations: 0 before, 0 after

The chain went in two rounds. The third buffer has no output net, like the tree
builder's dummy loads, and stays. No cell that was there before moved or changed
status (compared cell by cell with ``base``). The incremental route took 84 s and
four router iterations (50, 13, 13, 0 violations). Setup barely moves because
every failing path ends at an output port. ``make orfs-do-6_report orfs-do-gds``
then wrote ``6_final.odb``, ``.v``, ``.def``, ``.spef`` and ``.gds``, and the final
report gave the same setup WNS (-180.30 ps). The final script gave the same
table again in variant ``eco2``, with 64 s of incremental route.

The same run without SPEF (extraction in the script's own session) crashed the
detailed router (``checkConnectivity break``, then a segmentation fault), so the
extraction now runs in a session of its own. It then gave the same table.

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``3_place.odb`` of gcd as ``ECO_DB``
     - ``3_place.odb has unrouted nets``, exit 2
   * - a SPEF with one net at each corner
     - ``parasitics missing on 519 drivers of 518 nets``, exit 2
   * - ``DETAILED_ROUTE_END_ITERATION=0`` (one router iteration)
     - ``the router left 50 violations, 0 before the ECO``, exit 2, only
       ``6_1_fill-failed.odb`` written

Repair part on r10
------------------

Run ``r10_eco`` read r10's ``6_final.odb`` with the sign-off's SPEF, on two CPUs
and two threads, with ``ECO_REPAIR_ONLY=1`` and setup repair limited by
``ECO_SETUP_ARGS="-repair_tns 20 -max_iterations 2000"``. At the time the variable
stopped the script after the incremental global route, not ahead of it.

It began from the sign-off's own figures and found the dead buffers the sign-off
reported::

   worst slack max -211.21
   worst slack min -45.71
   tns max -83714.49
   ECO: 2091 drivers without parasitics, 139915 nets
   ECO: removing 128 clock buffers without load, such as clkbuf_leaf_6_clk ...

Removal took 21 rounds, 224 buffers in all, since each round frees the next buffer
of a balance chain. Repair then gave, from the resizer's own reports:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - load, then SPEF at slow and fast (first run)
     - read
     - 36 s, 106 s, 94 s
   * - ``repair_design``
     - 380 slew and 4 capacitance misses; 454 buffers in 381 nets, 56 cells resized
     - 106 s
   * - ``repair_timing -setup``
     - 1,964 failing endpoints, the worst 392 worked on; WNS -209.6 to -42.3 ps;
       173 resized (137 of them to a faster threshold voltage), 8 buffers, 8 clones,
       10 pin swaps
     - 455 s (first run), 578 s
   * - ``repair_timing -hold`` (10 ps margin)
     - 2,368 endpoints under the margin; hold WNS -47.2 to +10.0 ps; about 2,300
       buffers (RSZ-0032 counts only the last pass, 208)
     - 131 s (first run), 184 s
   * - legalization, cells other than new and resized locked
     - 3,019 cells placed, 0.1 um mean and 31.9 um largest displacement, HPWL +2%
     - 17 s
   * - changes
     - 2,796 cells added, 223 resized, 224 removed; 12,485 nets lose their wires
     - 11 s
   * - ``global_route -end_incremental``
     - not finished, stopped by hand in FastRoute's maze routing
     - over 69 min

The first run (``make eco``) stopped after legalization with a Tcl error, a missing
dictionary key, which the second run did not repeat. The script had been edited
while the first run was reading it, which is the likely cause, since OpenROAD reads
a script file on its command line one command at a time. The second run sourced
the script from a one-line wrapper, to get a Tcl trace, in the same environment as
``make eco``. Its times are longer because gcd trials shared the two CPUs. It held
5.9 GB.

Because of the stop, the table of figures after repair was not printed for r10, and
the slack above is the resizer's own at the end of each step (placement estimates on
the nets it changed, the sign-off's SPEF on the others). The setup figure comes
before hold repair. The flow's own global route of r10 took 502 s on 12 threads,
after 711 s of pin access. Whether the incremental one ends at all on r10, and in
what time on more CPUs, is not known; ``ECO_REPAIR_ONLY`` now stops ahead of it.

Not run
-------

- The detailed route of r10's change, which is a full router pass at this size,
  and so the final report, GDS and sign-off of ``r10_eco``.
- Sign-off on gcd's result. Its final report alone was read.
