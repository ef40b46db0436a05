Fourth placement, after the filter, interpolator and fill path changes
=====================================================================

Run r5 took commit d9b8aa2 through detailed placement with the same flow as r4
(``place-3.rst``). The RTL changes since r4 are in the filter (carry-save weighted sums,
long adds split at a register), the interpolator (each 33-bit sum walked in two halves,
one more stage), the fill buffer (a registered one-hot offer select), the AXI master
(``axi_arready`` only into the AR register and its flags, a one-hot FIFO read pointer) and
the output buffer (a one-hot read pointer and an outstanding count in place of the read
sequence). The tile setup, grid, divider and predictor are as in r4.

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - synthesized cells
     - 130,349
     - 129,200
   * - endpoints failing before setup repair
     - 7,514
     - 6,194
   * - WNS at SS after detailed placement (ps)
     - -253
     - -161
   * - TNS (ns)
     - -596
     - -262
   * - design area, utilization
     - 32,854 um2, 55%
     - 33,056 um2, 55%

Lines from the resize log and ``3_detailed_place.rpt``::

   [INFO RSZ-0094] Found 6194 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2323 instances: 363 up, 0 up match, 0 down, 1960 VT
   worst slack max -157.02
   wns max -160.94
   tns max -261574.28

Worst endpoint of each unit after detailed placement (SS, placement parasitics, ps):

.. list-table::
   :header-rows: 1

   * - unit
     - r4
     - r5
     - worst path in r5
   * - tile setup
     - -253
     - -161
     - ``level`` to ``row_max``
   * - scan output
     - -175
     - -154
     - last window row flop of chain 2 to ``scan_out[2]``
   * - window
     - -228
     - -133
     - predictor's ``pairs_left`` and ``predict_parity`` into the row state
   * - predictor
     - -212
     - -133
     - ``predict_parity`` to ``pairs_left``
   * - interpolator
     - -214
     - -133
     - ``context2`` to ``s3_fraction``
   * - grid
     - -230
     - -114
     - ``operand_b`` to ``sum_row``
   * - frame controller
     - -194
     - -113
     - lane 1 ``s1_valid`` to ``grid_gate_enable``
   * - filter
     - -240
     - -37
     - ``bilinear_low_12`` to ``blend_sum_13``
   * - fill buffer, AXI master, output
     - -228 to -103
     - met
     -

Diagnosis
---------

* The filter and the fill path are now within reach of repair. The interpolator's
  remaining path is the level mapping of stage 3, which takes the tile context straight
  into the fraction; it was not changed.
* The tile setup, the grid and the predictor were not changed in this run; changes to
  them are in progress and were neither placed nor committed with it.
* ``scan_out[2]`` carries half a core period of output delay in mode func, and the last
  flop of chain 2 sits in the window's row state, far from the port. The stitch should
  end each chain on a flop near its port.
* The frame controller gathers busy and idle flags from both lanes into the root gate
  enables through about 13 levels; the enables need a registered form.

Not run on r5: the clock tree, routing.
