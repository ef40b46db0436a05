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
   by shape).
#. Write ``6_1_fill.odb`` and ``.sdc`` of ``ECO_VARIANT``; ``make orfs-do-6_report
   orfs-do-gds`` then extracts it again and writes the final database and GDS.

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
and GDS, all LEF cells with their GDS cells; the final report gave WNS -387.0 ps and
TNS -12,022 ps against -408.1 and -14,289 for ``rvt``. Why the final report's
extraction reads 11.7 ps better than the script's own figure after the swaps is not
found; the script's figures come from the same wires, extracted before the swaps.

The first version of the comparison took the implant obstructions by layer name and
stopped on every swap (``INVx1_ASAP7_75t_R and INVx1_ASAP7_75t_SL differ in
layout``); implant boxes are now compared by shape alone.

Seen to fail on a bad input: a copy of the script with ``-sequence sizeup`` in place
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
