Global-route estimate against the routed layout
===============================================

On the release run (``route-3.rst``) the flow's global-route stage ended at -43.6 ps of
setup, and the routed and extracted layout read -117.2 ps. We looked for the cause on
the release run's own databases (``5_1_grt.odb`` and ``6_final.odb`` with the flow's
``6_final.spef``), at the slow corner, with ``scripts/route_correlation.tcl`` and two
short sessions of our own on the same global-route database.

Estimates of one netlist
------------------------

The global-route database holds the netlist after the stage's repair. The same netlist
read very differently depending on where its wires came from:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ps)
     - setup TNS (ns)
   * - flow's global-route stage, fresh route, before its repair
     - -118.2
     - -23.56
   * - flow's global-route stage, after its repair (incremental routes)
     - -43.6
     - -0.06
   * - placement estimate of the repaired netlist
     - -45.0
     - -0.32
   * - fresh global route of the repaired netlist
     - -103.4
     - -26.02
   * - routed and extracted layout
     - -117.2
     - -3.30

A second session started from that fresh route and ran 300 iterations of setup repair.
The resizer then read its result at -11.3 ps (TNS -0.015 ns). Estimating the global-route
parasitics again, and an incremental route with detailed placement between, left that
figure unchanged. A fresh global route of the same result read -89.3 ps (TNS -1.75 ns)::

   FRESH            worst slack max -103.35   tns max -26019.25
   RESIZER VIEW     worst slack max -11.28    tns max -14.66
   RE-ESTIMATE      worst slack max -11.28    tns max -14.66
   AFTER INCREMENTAL worst slack max -11.28   tns max -14.66
   FRESH AGAIN      worst slack max -89.30    tns max -1754.15

So the repair at global route was judged on incremental routes that read about 80 ps
better than a fresh route of the same netlist, and the flow's -43.6 ps was close to a
placement estimate. The routed worst slack lay within 14 ps of the fresh route's. The
total negative slack followed neither estimate (-3.3 ns routed).

Nets on the worst routed paths
------------------------------

The 40 worst routed endpoints run through 128 nets. Against the fresh global route:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
   * - wire length, sum (um)
     - 4,069
     - 3,457
   * - half-perimeter, sum (um)
     - 2,411
     - 2,411
   * - wire capacitance, sum (fF)
     - 622
     - 677

A least-squares fit of each routed net's wire capacitance to its length on each layer
gave 0.179, 0.173, 0.220, 0.178, 0.236 and 0.162 fF/um on M2 to M7, where the
platform's layer values are 0.185, 0.154, 0.189, 0.172, 0.176 and 0.147 (residual 15%,
vias and coupling included). The global route draws longer wires at a lower capacitance
a micron, and the two nearly cancel. Endpoint by endpoint the fresh route read on average
31 ps worse than the routed layout on these 40 endpoints, from 85 ps worse to 63 ps
better, so a single path can move by tens of picoseconds either way between the two.

Fix
---

``flow/grt_repair.tcl`` (ff41ca3) keeps its incremental repair and then routes the
design again from scratch, repairs once more on that route, and routes from scratch a
last time, whose routes give the guides and the stage's last report. The layer values
were left as they are: the fit mixes coupling and vias, and a change there would move
every estimate from placement on.

Not done: a margin carried into the repair. The run with the fix is ``route-5.rst``.
