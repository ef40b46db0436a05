First placement at 943 ps
=========================

The first full flow run took the first complete RTL through synthesis, floorplan, scan
swap, power grid and global and detailed placement (``make place``, flow variant
``base``), with ideal clocks at the SS corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 300.4 x 201.7 um
   * - design area after detailed placement
     - 32,335 um2, 55% utilization
   * - scan swap
     - 21,431 flops to SDFH, 12 synchronizer stages kept
   * - WNS at SS after detailed placement
     - -1,229 ps
   * - TNS
     - -5,977 ns

Lines from the detailed-placement report::

   detailed place report_wns
   wns max -1228.93
   detailed place report_tns
   tns max -5977208.50

Diagnosis
---------

We grouped the failing endpoints by unit and read the worst path of each group.

* The hit check. The slot-state lookup of four slots out of 512, the AND of both
  eyes' hits and the output credit into ``issue``, and ``issue`` into the bank
  registers, took about 2.1 ns. It set the worst slack in the windows, interpolators,
  tile setups, fill buffers and the output buffer, because ``issue`` also drives their
  stage enables.
* The core reset. One synchronizer flop drove about 21,000 synchronous resets and 400
  clock-gate enables through a buffer tree of about 2 ns.
* Logic depth in single units: the predictor's set-up of its share terms (-717 ps),
  the grid's eye select into the level edges (-617 ps), the SRT digit step (-561 ps),
  the filter's 27 x 9 seam multiply with operand isolation in series (-563 ps) and the
  interpolator's level-origin subtract (-270 ps).
* The flow left ``scan_en`` free, so its 21,000-pin net was timed at 943 ps against
  ``SE`` pins (-344 ps). In the functional mode ``scan_en`` is held at 0, and the shift
  mode runs at 10 ns.

Fixes in the RTL
----------------

* The window registers the hit in a new stage and issues from the register, so the
  pixel path goes from 14 to 15 of its 18 cycles. Two lookups, one on the incoming and
  one on the held request, keep the rate at one pixel a cycle (the workload run still
  gives 2000 pixels per 1000 cycles).
* Each unit gets a registered copy of the core reset. The units with port registers
  keep the direct reset.
* The predictor forms its share terms during its 13-cycle address multiply, the grid
  computes both eyes' settings once per frame, the divider keeps its candidate adders
  in parallel with digit selection, the filter registers isolated operands ahead of each
  multiply and splits the seam multiply, and the interpolator prepares its level terms
  before a tile is taken.

All twelve bench runs pass after each change. The placement that follows these fixes
is recorded in the run table.
