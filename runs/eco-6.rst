Hold round and second threshold-voltage ECO on closing run r15's layout
======================================================================

The full-mode ECO (``runs/eco-5.rst``) left r15's layout (variant ``release_fix``) with
hold at -13.4 ps at FF on 38 endpoints and 2 clock pins over the 60 ps bar at TT. The
cause of the hold miss: the ECO split clock nets with twins of their drivers and
repaired hold on the new nets' placement estimates, which ran late on clock nets, so
the twin on lane 1's interpolator stage-4 net clocked those registers 30.3 ps earlier
at FF than repair read. This record adds a second round that repairs on the routed
clock nets, with the route of its change alone, and a second threshold-voltage stage
after it (a37a762 and the commit after it).

The change
----------

* ``ECO_MODE=hold`` (``flow/eco.tcl``): the full mode's repairs (clock-pin slew,
  slew and capacitance, hold to ``SIGNOFF_ECO_HOLD_MARGIN``) on a layout that a full
  round has routed. Every net that the round does not change keeps the parasitics of
  the stage's own extraction of its input, the twins' clock nets included; only the
  changed nets are estimated. Its route defaults to the change alone
  (``ECO_ROUTE=changed``).
* The route runs in sessions of its own (``flow/eco_route.tcl``): the repair session
  writes ``eco_route_0.odb`` and its figures, and ``make eco`` starts a route session
  on it. A route that stops with DRT-1231 (a pin without access point) ends its
  session with status 3 after writing the next database, in which the nets on the
  pins named have lost their wires; ``make eco`` then starts the next attempt in a
  fresh router. After ``ECO_ROUTE_RETRIES`` (4) such attempts the next one routes
  every signal net again. The sign-off's guide gives this cure for the trap; the
  router writes nothing to the database before its last step, so the next attempt
  starts from the repaired database with only those wires taken away.
* Clock twins of a later round number on past those of an earlier one (the first try
  of this stage stopped on ``eco_clock_twin_1``, which exists in ``release_fix``).
* ``make signoff-layout`` runs ``SIGNOFF_ECO_MODES`` = ``vt full hold vt`` into the
  variants named by ``SIGNOFF_ECO_SUFFIXES`` = ``eco fix hold setup``; the sign-off
  judges ``release_setup``. Each stage's router bar is its input's last router report
  (``6_eco_drc.rpt`` of the ECO variant, else the flow's ``5_route_drc.rpt``).

The hold round (release_hold)
-----------------------------

Run from 11:24 to 13:01 on 2026-12-27 by ``scripts/eco_stage.sh release_fix
release_hold`` with the arguments that ``make signoff-layout`` gives the third stage,
on cores 0 to 13 with 14 threads; ``release_fix`` is the variant of ``runs/eco-5.rst``
(its stage ran with the scripts of bcae306, so a ``make signoff-layout`` at this
commit would run that stage again).

The stage's extraction of ``release_fix`` read setup +21.4 ps at SS and hold -13.4 ps
at FF, as the sign-off did on it.

* Clock-pin slew: 3 nets over 55 ps at SS, each split: twin 8's net (4 loads; the
  new twin takes 2), the kept half of lane 1's fill-buffer entry 4 net (5 loads;
  2) and twin 12's net on lane 1's interpolator stage-4 clock (7 loads; 3).
* ``repair_design`` (20% slew and capacitance margin): 17 buffers and 1 resize for 18
  pins within the margin.
* Hold repair at a 10 ps margin: 151 endpoints under it at the start, hold WNS
  -13.4 to +10.0 ps on the stage's estimates. 192 hold buffers were added in all
  (instances named ``hold*``: 10,052 in ``release_fix``, 10,244 after); the resizer's
  last line says 87.
* 212 cells added, 1 resized; 839 nets lost their wires.

Route of the change (route schedule in its ECO form, workers of 14 cells):

.. list-table::
   :header-rows: 1

   * - attempt
     - time
     - result
   * - 0
     - 11:30 to 11:50
     - stopped at about 70% of the first step with ``[ERROR DRT-1231] Pin
       g_lane\[1\].u_window.g_bank\[2\].held\[16\]$_DFF_P_/SE does not have access
       point``, the pin that stopped trial t1 of ``runs/eco-5.rst``; its net
       (``net13749``, a scan enable, untouched by the round) lost its wire for the next
       attempt
   * - 1
     - 11:50 to 12:52
     - pin access 4 min 49 s; violations after each step 3,366 (19 min 43 s, the
       incremental rip-up step), 909 (26 min 1 s), 15 (5 min 45 s) and 0 (27 s); router
       peak 26.6 GB

Fill, extraction and figures took 2 min 31 s, the final report and GDS 9 min 30 s.

.. list-table:: Figures of the hold round (the stage's own extraction; SS for setup and slew, FF for hold)
   :header-rows: 1

   * - figure
     - before (release_fix)
     - after repair, ahead of the route
     - routed and extracted
   * - setup WNS
     - +21.4 ps
     - +22.0 ps
     - -13.8 ps (1 endpoint)
   * - hold WNS
     - -13.4 ps
     - +10.0 ps
     - +0.6 ps
   * - slew and capacitance violators
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells (fill left out)
     - 155,799
     - 156,011
     - 156,011

Hold is met, but with 0.6 ps where repair aimed at 10 ps. A typical-corner look at
``release_hold`` (outside the project's checks: OpenROAD with the typical Liberty of
the three flavours on the flow's SPEF, as in ``runs/eco-5.rst``) read hold +14.3 ps,
no register clock pin over 60 ps and setup met.

Why setup missed after the hold round
-------------------------------------

The one failing endpoint is lane 1's window ``hit`` (-13.8 ps at SS), launched by
lane 1's interpolator pair-mask copy ``g_mask_copy[6]`` ``q[1]``. Against the same
endpoint on ``release_fix`` (+21.4 ps, then launched by ``request[208]``):

* The round split twin 12's net and moved twin 12 to the middle of its own half, away
  from its driver ``clkbuf_0`` of the stage-4 clock: the wire into twin 12 went from
  21.8 ps at 73.4 ps of slew to 49.3 ps at 150.2 ps, and twin 12's output from 581.3 to
  612.6 ps at SS. The stage-4 registers are the launch side of this path, so it lost
  about 31 ps there.
* Hold repair put two hold buffers (``hold24286``, ``hold24287``, BUFx2, 35.2 and
  29.5 ps) at ``q[1]`` of the mask copy, ahead of the INVx3 that drives its 17 loads,
  where a hold buffer from the full round (``hold23642``) already stood. Repair read
  setup +22.0 ps on its estimates and took the move within its 20 ps setup margin.

The same later launch is part of why hold improved on lane 1's window registers,
which these registers launch into. Neither effect shows on placement estimates of
the changed nets. Left for later: placing a twin's driver where its input wire does
not grow, and keeping hold buffers off the driver of the pair-mask broadcast.

The second threshold-voltage stage (release_setup)
--------------------------------------------------

Run from 13:15 to 13:35 by ``scripts/eco_stage.sh release_hold release_setup`` with
the fourth stage's arguments: the resizer's threshold-voltage swaps on the one
failing endpoint at a 20 ps setup margin chose 17 swaps, applied with ``swapMaster``
in a second session (every wire unchanged, no cell added or moved). On the stage's
extraction: setup -13.8 to +20.3 ps, TNS 0, hold +0.6 ps unchanged, no slew or
capacitance violator. The stage took 9 min, the final report and GDS 10 min.

Time of the ECO stages on r15's layout
--------------------------------------

vt 14 min (``runs/closing-1.rst``), full 2 h 7 min (``runs/eco-5.rst``), hold 1 h 37
min (20 min of it in the attempt that stopped on DRT-1231), vt 20 min: about 4 h 18
min in all, against a target of about an hour. The trial below routes the full
round's change alone in 53 min. The full round's route of every
net (1 h 51 min) and the hold round's route steps over the whole die in workers of 14
cells (each step 20 to 26 min while violations remain) are most of it.

Trial: the full round with the route of its change alone
--------------------------------------------------------

After the sign-off, the full round was run again from r15's ``release_eco`` with
``ECO_ROUTE=changed`` (``make eco`` into a trial variant, 14 threads, 15:04 to 16:05),
to see what the route of the change alone costs at the full round's size. The repair
was the same as ``release_fix``'s (956 cells added, 15 resized, 3,486 nets to route
again). The first attempt did not meet DRT-1231. Router steps: 9,493 violations after
the incremental rip-up step (14 min 35 s), then 3,563 (23 min 22 s), 95 (9 min 21 s), 16,
16 and 0; 53 min in all, router peak 27.0 GB.

.. list-table:: Full round on release_eco, routed and extracted (the stage's own extraction)
   :header-rows: 1

   * - route
     - route time
     - setup WNS at SS
     - hold WNS at FF
   * - every signal net (``release_fix``, ``runs/eco-5.rst``)
     - 1 h 51 min
     - +21.4 ps
     - -13.4 ps
   * - the change alone (trial)
     - 53 min
     - -3.8 ps
     - -15.9 ps

The route of the change alone takes half the time of the route of every net, and
leaves both setup and hold a few picoseconds worse; the hold round and the second
threshold-voltage stage exist to mend such figures. Its final report and GDS were not
made, no sign-off ran on it, and ``make signoff`` keeps the route of every net in the
full round.

Sign-off
--------

``make signoff-check SIGNOFF_RECORD=1`` from 13:34 to 14:50 on 2026-12-27 in the main
checkout (the lock check ran and passed), on ``release_setup``, with the pending rows
of hold and clock-pin slew removed before it started (the stages' own extraction and
the typical-corner look read both met)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bulbul_atw (not signed off): 27 passed; open: rtl; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The sign-off's figures against release_fix's (runs/eco-5.rst)
   :header-rows: 1

   * - item
     - release_fix
     - release_setup
   * - setup at SS, TT, FF
     - +21.4 ps at SS
     - +20.3 ps (lane 1's window ``hit`` from pair-mask copy 6), +160.1 ps, +222.4 ps
   * - hold at SS, TT, FF
     - +10.1, +2.2, -13.4 ps (38 endpoints at FF)
     - +10.3, +14.3, +0.6 ps (at FF lane 1's interpolator ``context3[65]`` into
       ``request[15]``)
   * - clock-pin slew at TT
     - 82.0 ps, 2 pins over 60 ps
     - 49.9 ps, none over
   * - slew and capacitance at SS, TT, FF
     - no pin over
     - no pin over (worst slew 264.6 ps against 320 ps, capacitance 16.8 fF against
       23.04 fF)
   * - rtl registers
     - 518 of 26,211
     - 518 of 26,211
   * - IR drop VSS, VDD
     - 1.61%, 1.98%
     - 1.61%, 1.98%
   * - lines and branches covered
     - 98.9%, 96.9%
     - 98.9%, 96.9%

The sign-off's hold at FF equals the stage's own extraction (+0.632 ps on both).
Hold repair aimed at +10 ps on its estimates and the route took 9.4 ps of it, so the
block keeps almost no hold margin at FF for the top, where the sign-off's guide
reads hold inside a top 4 to 6 ps worse than in the block alone.

The project's own checks, beside it on cores 8 to 14: scan flush (chains of 8,151,
8,151, 8,150 and 977 flops), reset check (2,542 checks), pixel path (16 cycles),
routed layers (147,250 signal nets on M2 to M7), design figures (57.9%, SLVT 10.6%,
gating 99.3%) and power (44.99 mW full load, idle 4.5%, 90 Hz 52.9%) pass; skew fails
at 122.7 ps at SS, 114.2 at TT and 109.9 at FF (release_fix: 117.8, 105.1, 99.8), with
the latest sink lane 1's interpolator ``request[75]`` (639.3 ps at SS) and the earliest
lane 1's window bank 0 macro (516.6 ps): the later stage-4 launch described above
made the latest sinks later.

``runs/signoff.csv`` is this run's (``--record``). ``runs/route-setup.png`` is the final
report's routing picture of ``release_setup``, scaled down.

Not checked
-----------

* The full round was not run again at this commit; ``release_fix`` is
  ``runs/eco-5.rst``'s.
* Whether the DRT-1231 pin fails in a stock route of the whole layout was not tried;
  it failed in both incremental routes on this layout (t1 and attempt 0), at the same
  pin, and its cause inside the router was not traced.
* The hold round's typical-corner figures come from the look named above, not from a
  project check.
