Second placement after the first RTL fixes
==========================================

Run r2 took commit 6abe0bb, with the hit check registered in its own stage, the
per-unit reset copies and the predictor, grid, divider, filter and interpolator
changes of ``place-1.rst``, through detailed placement (``make place VARIANT=r2``).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - r2
   * - synthesized cells
     - 131,112
     - 141,095
   * - WNS at SS after detailed placement (ps)
     - -1,229
     - -869
   * - TNS (ns)
     - -5,977
     - -6,600
   * - design area, utilization
     - 32,335 um2, 55%
     - 33,570 um2, 55%

Lines from ``3_detailed_place.rpt``::

   detailed place report_wns
   wns max -868.69

Diagnosis
---------

* The hit lookup still failed at -864 ps. A request bit that selects the row drove
  about 2,000 mux inputs through a chain of 16 buffers before 15 levels of logic. The
  lookup now selects from a 64-bit row mask and an 8-bit pair mask that the
  interpolator decodes a stage earlier (commit 4566be8), which cuts the fanout of a
  request bit from 513 to 129 and the depth from 21 to 17 generic levels.
* The per-unit reset copies had been merged by flat synthesis into one flop, which
  again drove the grid (-845 ps), the tile setups (-787 ps) and the predictors
  (-764 ps). Each copy is now its own ``atw_reset_copy`` block, which the flow keeps
  (commit 065df76).
* The predictor's row lookup into the window's slot state (-952 ps in a parallel run of
  the same RTL) has the same shape as the hit lookup and is the next RTL change.

Not run: timing repair after placement (ORFS runs ``repair_timing`` from the clock tree
on), the clock tree, routing. Timing-driven global placement is off because its
``repair_design`` pass stalled for over 20 minutes twice on this netlist.
