Third placement, with setup repair before legalization
======================================================

Run r4 took commit 025097b (the window's row and pair masks, the predictor's one-hot
row select and the kept reset copies, none placed before) through detailed placement,
with two flow changes:

* ``repair_placed.tcl`` runs ``repair_timing -setup`` with ideal clocks after
  ``repair_design``, on the worst 20% of the failing endpoints. ORFS repairs setup only
  from the clock tree on.
* The flow's SDC bounds ``scan_en`` to the 10 ns shift period. The flow leaves the
  enable free so that hold repair sees the shift paths, and before this change its
  paths into every SE pin were timed against the 943 ps core period (about -340 ps in
  r2), which pulled repair onto paths that only exist in shift.

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r4
   * - synthesized cells
     - 141,095
     - 130,349
   * - WNS at SS after detailed placement (ps)
     - -869
     - -253
   * - TNS (ns)
     - -6,600
     - -596
   * - design area, utilization
     - 33,570 um2, 55%
     - 32,854 um2, 55%

Lines from the resize log and ``3_detailed_place.rpt``::

   [INFO RSZ-0094] Found 7514 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 1502 out of 7514 (20.00%) violating endpoints...
   [INFO RSZ-0051] Resized 3348 instances: 366 up, 0 up match, 0 down, 2982 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -247.75
   detailed place report_wns
   wns max -252.81

The repair took 17 minutes at 8 threads.

Diagnosis
---------

The same netlist timed with no wires at all (ideal clocks, SS, pin loads only) fails
by at most 160 ps, on 541 endpoints, all inside five units: the filter's products
(-160 ps), the tile setup's footprint bounds (-154 ps), the grid's multiplies
(-130 ps), the interpolator's accumulators (-122 ps) and the predictor's region bounds
(-97 ps). After placement and repair every unit sits near -250 ps, and the placed
paths show two kinds of cause:

* Logic depth. The divider's remainder update and the filter's products come out as
  ripple-carry chains of 20 to 25 MAJ cells, about 30 ps each.
* Broadcasts. A signal that reaches a few hundred registers across the die costs 300 to
  450 ps of buffer chain: the predictor's slot assignment into all 64 window rows
  (-209 ps), the fill buffer's entry select into the four banks' write data (-228 ps),
  the output buffer's read pointer into the frame controller's idle flag (-194 ps). The
  AXI master takes ``axi_arready``, which arrives 470 ps into the cycle, through five
  levels into its outstanding count (-236 ps).

Each of these is an RTL change (a register before the broadcast, a carry-save
remainder, products split over two stages), recorded with the run that places it.
Not run on r4 at this point: the clock tree, routing.
