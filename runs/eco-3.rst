Full post-route ECO on the release layout
=========================================

``make eco ECO_MODE=full`` was run on release 1.0's final layout (variant
``release_eco``, after its threshold-voltage swaps) with the sign-off's SPEF at the slow
and fast corners, on eight threads, into scratch variants outside the release build.
The repair part now finishes in minutes. Routing the change does not yet fit a stage of
``make signoff``, so ``SIGNOFF_ECO_MODE`` stays ``vt``.

Repair
------

The first run stopped in setup repair at its first move::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

with the incremental global router started ahead of repair, as the script had it. It
stopped the same way with pin swaps turned off. The router is now left out of repair,
and the changed nets get guides from a fresh ``global_route`` once the cells are
legalized. The global router routes only the nets without wires (102,891 um of wire in
43 s). The repair, from the script's own table (changed nets estimated from placement,
the others on the sign-off's parasitics)::

                            before       repaired
   setup WNS (ps)           -62.5            0.1
   setup TNS (ps)           -75.8            0.0
   hold WNS (ps)            -19.2           10.0
   slew violators             527             22
   cap violators                0              0
   cells                  155,258        155,965

.. list-table::
   :header-rows: 1

   * - step
     - moves
     - time
   * - load, SPEF at two corners
     - 1,922 drivers without parasitics of 146,613 nets
     - 80 s
   * - ``repair_design``
     - 112 nets over the slew limit, 123 buffers, 18 cells resized
     - 29 s
   * - ``repair_timing -setup``
     - 3 endpoints; 4 buffers removed, 2 inserted, 9 cells resized (2 by threshold
       voltage), 8 pin swaps
     - 79 s
   * - ``repair_timing -hold`` (10 ps margin)
     - 631 endpoints, 243 hold buffers
     - 40 s
   * - legalization, unchanged cells locked
     - 738 cells moved, 26.1 um at most, HPWL +0.1%
     - 2 s
   * - changes
     - 711 cells added, 27 resized, 4 removed, 3,952 nets to route again
     - 4 s

Route of the change
-------------------

The detailed router has no incremental mode. Given the repaired layout it assigned
tracks to every net (723,985 vertical and 541,855 horizontal wires) and ripped up the
whole design in its first iteration:

.. list-table::
   :header-rows: 1

   * - route
     - result
   * - stock ``detailed_route``, eight threads
     - 39.5 GB and growing 1.5 GB every 30 s in iteration 0 (machine 4 GB from full);
       stopped after 6 minutes
   * - the flow's schedule (``route_schedule.tcl``), eight threads
     - 27 GB at most; 53,606 violations at 30% of iteration 0 (the release run's whole
       iteration 0 ended with 32,713), 40% after 23 minutes; stopped, since the route
       would have taken about as long as the flow's own (91 minutes on 14 threads)
   * - every unchanged net held as a special net: its wire's shapes copied into a
       special wire, the wire detached and its guides cleared (DRT-0218 on special
       nets' guides otherwise); global route of the 3,952 changed nets in 5 s
     - 142,567 nets held (2,722,301 shapes, 25 s); pin access 4 min 52 s; in iteration 0
       the router grew from 8.9 to 30.5 GB in 90 s and was killed by the kernel for
       memory; again on four threads from the repaired database: 4.7 to 21.5 GB in
       2 minutes at 10%, stopped

The committed script keeps the second form: repair without the incremental router, a
fresh global route of the changed nets, and the flow's routing schedule. It was not run
to its end at full size, so no routed ECO result, final report or sign-off exists, and
``make signoff`` keeps the threshold-voltage ECO. The repaired database is written as
``eco_patched.odb`` in the variant's objects, so that a route of the change can be
tried on its own.

Not checked: whether the held-net form would finish with smaller router workers; the
repair's figures on extracted wires of the changed nets (they are placement estimates);
the TT corner, which the flow does not load.
