Global route against the routed layout (release run)
====================================================

On the release run the fresh global route at the end of ``flow/grt_repair.tcl`` read
-79.9 ps of setup at the slow corner, and the routed layout, extracted, read -131.2 ps
before its threshold-voltage ECO: 51 ps apart. We compared the two on the same netlist,
path by path and net by net, in OpenROAD sessions of our own on the release run's
databases (``5_1_grt.odb`` with a fresh global route and the flow's settings,
``6_final.odb`` with the sign-off's ``SS.spef``), one thread, slow corner for setup.

Inputs were checked first. The fresh global route repeated the flow's last figures
exactly (-79.92 ps, hold -33.92 ps, TNS -4,446.3 ps, 1,457,060 um). The routed session
read -131.16 ps, hold -19.23 ps, TNS -10.50 ns and 245 failing endpoints. The sign-off's
SPEF equals the flow's own extraction of the same layout but for the swapped cells'
names. ``read_guides`` cannot feed ``estimate_parasitics`` in this OpenROAD (GRT-0008),
so every global-route figure comes from the fresh route.

Findings
--------

The estimate has no error that a per-micron factor would mend:

.. list-table::
   :header-rows: 1

   * - figure, signal nets (141,305)
     - routed / global route
   * - wire length
     - 1.016
   * - V2 and V3 vias
     - 2.02 and 2.17
   * - capacitance (57% of it coupling)
     - 0.968
   * - total resistance
     - 0.819
   * - wire Elmore delay to the worst load
     - 1.136

On the 1,910 endpoints that the global route puts under 50 ps, the routed slack differs
from the estimate by -1.3 ps at the median (10th to 90th percentile -19.9 to +19.3 ps).
The 51 ps are a tail, and the tail sits in lane 1's window: 192 of the 217 endpoints that
lose 30 ps or more are there. Lane 0's window, the same RTL, loses 0.3 ps at the median
and lane 1's 11.7 ps.

On the 40 worst routed paths routing costs 65.9 ps on average: 31.5 ps of cell delay
(heavier loads, slower slews), 28.5 ps of wire delay and 5.4 ps of clock skew (capture
26.1 ps and launch 20.7 ps earlier routed). The worst path is the pair mask into ``hit``
(``lookup_request[271]`` through two BUFx16f wire buffers of 23 and 26 loads). The other
39 share one broadcast from ``release_parity`` into the row owner registers, through
three hold buffers in series (``hold13231``, ``hold13233``, ``hold13227``, 195 ps at
global route, 209 ps routed) and two BUFx16f nets of 22 and 14 loads. Those two nets
carry 58% of the data-path difference and six nets 86%:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - length GRT / routed (um)
     - vias GRT / routed
     - C est. / extracted (fF)
     - R driver to load est. / extracted (ohm)
     - wire Elmore est. / extracted (ps)
   * - ``net2320``
     - 22
     - 187.0 / 192.4
     - 108 / 170
     - 33.0 / 36.9
     - 2,521 / 2,911
     - 47.1 / 62.5
   * - ``net2321``
     - 14
     - 100.3 / 99.7
     - 56 / 104
     - 18.3 / 20.5
     - 2,042 / 2,816
     - 19.3 / 31.7

Length, detour and total resistance agree. The routed net leaves its BUFx16f through a
chain of seven short M2 and M3 pieces and vias (206 ohm to the nearest load estimated,
330 routed), ahead of the whole net's capacitance, which is 12 to 30% above the
estimate from coupling. Over the design, signal nets of 10 to 200 um are 10 to 17%
slower in wire Elmore delay than estimated, and nets of fanout 16 to 31 are 20% slower.

Layer values and margin
-----------------------

Least-squares fits of the extraction give 29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um
on M2 to M7, against ``layer_rc.tcl``'s 46.2, 36.3, 20.3, 19.3, 11.9 and 12.5. The
higher values on M2 to M4 stand for the pin-access vias and jogs that the global route
does not draw. The same route estimated with other values:

.. list-table::
   :header-rows: 1

   * - layer values
     - WNS (ps)
     - failing endpoints
     - worst 40, routed minus estimate (ps)
     - median endpoint, routed minus estimate (ps)
   * - ``layer_rc.tcl``
     - -79.9
     - 198
     - -65.7
     - -1.3
   * - R x1.2, C x1.1
     - -141.7
     - 1,134
     - -2.4
     - +36.8
   * - via R x2
     - -117.1
     - 385
     - -30.9
     - +14.8
   * - extraction's fit
     - -41.7
     - 39
     - -102.7
     - -32.2

Only a uniform R x1.2 and C x1.1 brings the worst 40 into line, at 37 ps of pessimism
on a median endpoint and 1,134 false failures. ``layer_rc.tcl`` stays as it is.

A setup margin in the repair covers most of the routed misses. Of the 245 routed
failures the repair sees 170 at 0 ps, 222 (91%, 97% of their TNS) at 20 ps, 235 at
30 ps and 238 at 50 ps, with 198, 497, 829 and 1,910 endpoints to work on. The flow's
own repair calls (``cts_post.tcl``, ``grt_repair.tcl``) passed no ``-setup_margin``, so
``SETUP_SLACK_MARGIN`` reached none of them, nor the setup guard of hold repair.

Hold loses only a few ps to routing (median -0.5 ps per endpoint). Its loss comes
earlier: the hold repair in ``grt_repair.tcl`` ends at +10.0 ps on its incremental
routes and the final fresh route reads -33.9 ps. Setup does the same (-10.6 ps in the
repair's view, -79.9 ps on the fresh route).

Changes
-------

* ``SETUP_SLACK_MARGIN`` is 20 ps, and every setup and hold repair after the tree and
  at global route passes it, so that hold buffers stay off paths within 20 ps of
  failing. Slew and capacitance are repaired at global route with 20% to spare.
* The broadcasts in lane 1's window need changes of their own: the pair mask is split
  into registered copies for groups of rows (``runs/window-1.rst``); the
  ``release_parity`` broadcast and the hold buffers on it are open.

Not checked: crosstalk and the sign-off's 5% derate (OpenSTA here, coupling grounded);
why lane 1's window routes worse than lane 0's; which hold endpoint the three hold
buffers were inserted for; the margin's effect in a repair run, which is projected
from the endpoint lists.
