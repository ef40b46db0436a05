Threshold-voltage ECO: trial on gcd, partial run on r10
=======================================================

``make eco ECO_MODE=vt`` (``flow/eco.tcl``) repairs setup on a routed layout by
threshold-voltage swaps alone and writes the result without a new route. The kit's
three flavours of a cell (R, L and SL) have the same outline, site, pins and metal
obstructions; they differ only in the implant obstructions (``RVTN``/``RVTP``,
``LVTN``/``LVTP``, ``SLVTN``/``SLVTP``), read from the kit's LEF. A swap therefore
leaves every wire and the fill in place. The steps:

#. Read the finished database and the corners' parasitics (the sign-off's SPEF, or
   the flow's extraction in a session of its own), and keep the extracted
   parasitics for every net.
#. ``global_route -start_incremental``, then ``repair_timing -setup -sequence
   vt_swap`` with pin swaps, cloning, buffer removal and the last gasp off.
#. Compare every cell with its state before: the script stops if any cell was
   added, removed, moved or reconnected, or if a swap changed the master's width,
   height, site, pin shapes or non-implant obstructions (implant boxes are compared
   by shape). The swaps are written to ``vt_swaps.tcl`` in the variant's objects.
#. A second session of the script reads the input database again, applies the swaps
   with ``dbInst swapMaster`` and stops if any net's wire changed (the number of
   entries in each signal net's wire encoding, before and after).
#. Write ``6_1_fill.odb`` and ``.sdc`` of ``ECO_VARIANT``; ``make orfs-do-6_report
   orfs-do-gds`` then extracts it again and writes the final database and GDS.

The resizer's own swaps destroy the wires of every net on a swapped cell. A first
version of the script wrote the resizer's database; on the release layout that left
506 nets without wires, which sign-off found as 506 opens (lvs) and 506 nets without
parasitics (``route-3.rst``). On gcd the same version left 357 of 476 routed nets with
wires, against 476 after swaps through ``swapMaster`` alone::

   odb swapMaster, replace_cell, either after global_route -start_incremental:  476
   repair_timing -sequence vt_swap after global_route -start_incremental:     358
   repair_timing without it:                                       signal 11

``make signoff`` runs this stage between the flow and the sign-off command
(``scripts/eco_stage.sh``), and signs off the variant ``release_eco``.

Without the incremental router started, the swaps crashed OpenROAD on r10's layout
(signal 11 in ``grt::GlobalRouter::addDirtyNet``, from the database callback of a
master swap). With it started, no net is routed again.

Trial on gcd
------------

The ORFS example gcd for ASAP7 at its own 310 ps clock, with the R, L and SL
libraries loaded and our two corners, routed with L and SL cells kept out of the
flow's choice (synthesis still mapped some SL cells), so that R cells lie on its
failing paths (variant ``rvt``). The ECO then ran with all three flavours allowed
(variant ``vt2``, one thread)::

   [INFO RSZ-0051] Resized 65 instances: 0 up, 0 up match, 0 down, 65 VT
                            before        swapped
   setup WNS (ps)           -408.1         -398.7
   setup TNS (ps)         -14289.2       -12681.1
   hold WNS (ps)               7.9            7.6
   cells                       477            477
   cells swapped 65, none added, removed or moved

The repair took 2 s. ``orfs-do-6_report orfs-do-gds`` then wrote the final database
and GDS, all LEF cells with their GDS cells. With the first version the final report
read WNS -387.0 ps and TNS -12,022 ps, better than the script's own -398.7: 119 nets
had lost their wires and so their parasitics. With swaps applied in a second session,
the final report gives WNS -398.73 ps and TNS -12,681.09 ps, the script's own
figures, and all 476 routed nets keep their wires.

The first version of the comparison took the implant obstructions by layer name and
stopped on every swap (``INVx1_ASAP7_75t_R and INVx1_ASAP7_75t_SL differ in
layout``); implant boxes are now compared by shape alone.

Seen to fail on bad inputs: a copy of the script that destroys one net's wire after
the swaps stopped in its second session::

   Error: eco_badwire.tcl, 344 threshold-voltage swaps changed the wires of 1 nets: _000_

and a copy of the script with ``-sequence sizeup`` in place
of ``vt_swap`` resized one buffer to a wider cell among 109 swaps, and stopped with
no database written::

   Error: eco_bad.tcl, 290 threshold-voltage ECO changed more than flavours (1):
   {output43: BUFx2_ASAP7_75t_R and BUFx3_ASAP7_75t_SL differ in layout}

Partial run on r10
------------------

A run on r10's layout (one thread, the flow's extraction) read setup WNS -211.2 ps and
TNS -83.7 ns before repair, and its repair log stood at WNS -115.6 ps after 71 swaps
(iteration 83) and TNS -70.3 ns at iteration 120 when the machine it ran on was shut
down. The run did not end, so no database, final report or sign-off figure exists
for it, and its log was lost with the machine; the figures above were read from the
log while it ran.

Not done: the stage has not yet run on a full-size layout to its end, nor through
``scripts/eco_stage.sh``.
