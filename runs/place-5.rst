Fifth placement, after the tile setup, grid, divider and predictor changes
========================================================================

Run r6 took commit 3987d0b through detailed placement with the flow of r5
(``place-4.rst``). Its RTL changes are those of 7f256cd:

* The tile setup registers the pairwise corner compares and selects the least and
  largest corner one-hot in the next cycle. Every add is split at bit 7 over two
  states, with the low half and its carry held.
* The grid forms each matrix entry in one multiply-accumulate pass over two products,
  held in carry-save form, with the Booth digits registered in the operand stage.
* The SRT divider converts the digits on the fly into the quotient and the quotient
  less one, and runs the steps of qx and qy alternately on one divisor.
* The predictor swaps the two footprints at every take in place of selecting them by
  parity, and keeps separate addresses for the even and odd rows.

The scan stitch also changed (commits 98fad36 and d909e5e). Each clk chain now starts and
ends on the free flop nearest its ports, and the flops of one gated clock net are chained
together.

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
   * - synthesized cells
     - 129,200
     - 131,412
   * - scan chains (flops)
     - 7,207, 7,207, 7,207, 977
     - 8,067, 8,067, 8,066, 977
   * - endpoints failing before setup repair
     - 6,194
     - 5,737
   * - WNS at SS after detailed placement (ps)
     - -161
     - -40.4
   * - TNS (ns)
     - -262
     - -1.12
   * - failing endpoints after detailed placement
     - 4,164
     - 74
   * - design area, utilization
     - 33,056 um2, 55%
     - 32,383 um2, 54%

Lines from the resize log::

   [INFO RSZ-0094] Found 5737 endpoints with setup violations.
   [INFO RSZ-0051] Resized 981 instances: 150 up, 0 up match, 0 down, 831 VT
   worst slack max -1.11
   tns max -3.23

The slack after detailed placement was read from ``3_place.odb`` in OpenSTA with the
flow's SDC, the SS libraries and placement parasitics (``report_wns``, ``report_tns``)::

   tns max -1119.00
   wns max -40.41

Only two units still fail:

.. list-table::
   :header-rows: 1

   * - unit
     - r5
     - r6
     - worst path in r6
   * - output buffer
     - met
     - -40.4 (51 endpoints)
     - core reset synchronizer ``stage2`` to ``pix_data``
   * - window
     - -133
     - -5.0 (23 endpoints)
     - reset copy 13 to the row owner bits
   * - tile setup, grid, predictor, interpolator, frame controller, filter, scan output
     - -161 to -37
     - met
     -

The worst path after detailed placement (SS, placement parasitics, ps)::

   Fanout Delay  Time   Description
              0     0 ^ u_reset_sync_core.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
        1    57    57 v u_reset_sync_core.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
        1    47   104 v _153312_/Y (OA21x2_ASAP7_75t_R)
        2    43   147 v wire3542/Y (BUFx16f_ASAP7_75t_R)
        ...
       70    63   779 ^ _174168_/Y (AND2x6_ASAP7_75t_SL)
       51    81   859 ^ load_slew1320/Y (BUFx16f_ASAP7_75t_SL)
        1    35   894 v _175098_/Y (NOR2x1_ASAP7_75t_R)
        1    38   932 v _175099_/Y (AO21x1_ASAP7_75t_R)
                  932 v u_output.pix_data[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                  892   data required time
                  -40   slack (VIOLATED)

Diagnosis
---------

* WNS is within the bar of -47 ps (5% of the period) at placement.
* The output buffer takes its reset straight from the core reset synchronizer, across
  the die and through a fanout of about 70, while the other units have a registered
  reset copy of their own. A reset copy for the output buffer would remove this path.
* The resize step ended at -1 ps; detailed placement then moved cells and cost 39 ps on
  the long reset wires.

Not judged here: the clock tree and routing of r6 (``cts-2.rst``).
