Full-mode ECO on closing run r15's layout
=========================================

``make signoff`` ended with the threshold-voltage ECO (``runs/closing-1.rst``), which
changes no wire. On r15 the sign-off then found hold misses (-16.9 ps at FF, 32
endpoints, mostly lane 1's window bank write data into the bank macros), clock-pin
slew over the 60 ps bar (37 pins, 230.4 ps at TT on lane 1's interpolator stage-4
net, 60 to 105 ps on lane 1's fill-buffer leaf nets) and 43 pins over the slew limit
at SS. None of these can be mended without new cells and new wires. This record makes
the full-mode ECO a stage of ``make signoff`` after the threshold-voltage ECO
(bcae306 and the commits after it) and runs it on r15's layout.

The change
----------

* ``make signoff`` is now ``make signoff-layout`` (the flow, then the ECO stages in
  ``SIGNOFF_ECO_MODES``, ``vt full`` by default) followed by ``make signoff-check``
  (the sign-off command and the project's own checks). The vt stage writes variant
  ``release_eco`` as before, the full stage ``release_fix`` from it, and sign-off judges
  the last. ``SIGNOFF_RECORD=1`` gives the sign-off command ``--record``.
* Clock-pin slew (``flow/eco_clock.tcl``): a clock net whose driver is a buffer or an
  inverter and that brings a register's clock pin over 55 ps at the slow corner gets a
  twin of its driver on the same input net. The loads are split at the median along
  their wider spread; the twin takes the half whose middle lies further from the
  driver, and each of the two stands at the middle of its own half. Both halves keep
  the number of stages from the root.
* Under an incremental global route started on the routed database, the stage repairs
  clock-pin slew, then slew and capacitance (``repair_design`` with the flow's
  margins), then hold to ``SIGNOFF_ECO_HOLD_MARGIN`` (10 ps). Setup repair is off in
  this stage (``ECO_SETUP=1`` turns it on); it stays with the vt stage. Dead clock
  buffers are left (``ECO_DEAD_BUFFERS=1`` removes them), since each removal merges
  two nets that must then be routed again.
* The route: see below.

Trials on r15's layout
----------------------

The input was r15's ``release_eco`` layout. The stage extracts its input in a session
of its own with the flow's rules; on that extraction its figures equal the sign-off's
on the same layout: setup +24.5 ps at SS, hold -16.9 ps at FF (``wd_in[43]`` of lane
1's bank 1, as in the sign-off), 43 slew pins at SS. A look at the typical corner
outside the project's checks (OpenROAD with the typical Liberty of the three
flavours and the flow's SPEF, ``report_checks`` and the slew of every register clock
pin) also gave the sign-off's figures: hold -1.8 ps, 37 clock pins over 60 ps with
the worst at 230.43 ps, 13 slew pins. The same look is used for the typical corner
below.

.. list-table:: Repair, before any route (slow and fast corners on the extracted input, changed nets on placement estimates)
   :header-rows: 1

   * - trial
     - clock nets split
     - slew buffers, resizes
     - hold buffers
     - hold after repair
     - nets without wires
   * - t1, hold margin 5 ps
     - 14
     - 79, 15
     - 413 (506 cells added in all)
     - +5.1 ps
     - 2,440
   * - release_fix, hold margin 10 ps
     - 14
     - 79, 15
     - 863 (956 cells added in all)
     - +10.0 ps
     - 3,486

Hold buffers are counted from the cells added less the twins and the slew buffers;
the resizer's own last line said 85 and 472 hold buffers, fewer than it inserted.

The 14 split nets are 11 of lane 1's fill-buffer entry nets, lane 1's interpolator
stage-4 net (13 loads; the twin takes 7), a leaf net of lane 1's predictor walk clock
and one net of the trunk's free-register branch. Before hold repair, the split left
hold at -49.2 ps at FF (lane 1's window ``lookup_mask``): the interpolator's stage-4
registers, the latest sinks of the tree, are clocked earlier once that net's slew
falls, and they launch into lane 1's window. In both trials hold repair ran for a
long stretch at an unchanged worst and total slack (-16.93 ps and -234.97 ps from
iteration 150 to 550 of the release_fix run) while it still added buffers.

The incremental global route took 9 to 11 s to start and 4 to 5 s to end.

Route of the change alone (t1)
------------------------------

t1 went on to the route of the changed nets in the flow's schedule in its ECO form
(``runs/eco-4.rst``: the first step in the router's incremental rip-up mode, workers
of 14 cells, 14 threads). The first step held up to 30.1 GB and had 4,151 violations at
60%; at about 70% and 14 minutes in it stopped with::

   [ERROR DRT-1231] Pin g_lane\[1\].u_window.g_bank\[2\].held\[16\]$_DFF_P_/SE does not have access point

The net on that pin (``net13749``, a scan enable of 72 pins) kept its wire through the
ECO, its pin had a preferred access point in the database, and no cell within 3 um and
two rows of it was new or moved. The same trap is known from other blocks: the
router, when it rips up a net that the ECO did not touch, can find a pin without
access. So the stage now removes every signal wire and routes the whole layout again
on the kept guides of the routed database (the changed nets on the incremental
route's guides), in the flow's own schedule, as the route stage did
(``ECO_ROUTE=all``, the default; ``ECO_ROUTE=changed`` keeps the route of the change
alone).

The ECO stage (release_fix)
---------------------------

The stage ran from 06:24 to 08:31 on 2026-12-27 with ``scripts/eco_stage.sh
release_eco release_fix`` and the arguments that ``make signoff-layout`` gives it, on
cores 0 to 13 with 14 threads. It was started by hand, because r15's route and
finish results were gone: a ``make signoff-layout`` at 06:22 found that
``flow/route_schedule.tcl`` differed from the one r15 was routed with (e8dc13d added
the ECO form after r15's route), so ``scripts/flow_stage.sh`` cleared the route stage
and every later stage of variant ``release`` and started the route again, which was
stopped. ``release_eco``, the vt stage's result, was kept. The router's violation
count on r15's route, the bar for the ECO's route, was read from
``runs/closing-1.rst`` (no violation) and given as an empty report file.

.. list-table:: Steps of the stage
   :header-rows: 1

   * - step
     - time
   * - load, extraction of the input, figures before
     - 2 min 1 s
   * - incremental global route (start and end), clock-pin slew, repair design, repair
       hold, legalization
     - 2 min 32 s
   * - detailed route of every signal net (iterations 0 to 7)
     - 1 h 50 min 53 s
   * - fill, extraction and figures after
     - 2 min 26 s
   * - final report and GDS (ORFS)
     - 7 min 13 s

The router's violations after each iteration: 32,963, 6,492, 5,675 (full rip-up in
workers of 14 cells), then 196, 2, 1, 1 and 0 (the stock iterations around
violations). r15's route stage needed iterations 0 to 5 and 1 h 36 min. The ECO
session peaked at 36.2 GB and the machine at 36.9 GB, without swap.

.. list-table:: Figures of the stage (the layout's own extraction; slow corner for setup and slew, fast for hold)
   :header-rows: 1

   * - figure
     - before (r15 after the vt ECO)
     - after repair, ahead of the route
     - routed and extracted
   * - setup WNS
     - +24.5 ps
     - +24.5 ps
     - +21.4 ps
   * - setup TNS
     - 0
     - 0
     - 0
   * - hold WNS
     - -16.9 ps
     - +10.0 ps
     - -13.4 ps
   * - slew violators
     - 43
     - 0
     - 0
   * - capacitance violators
     - 0
     - 0
     - 0
   * - cells (fill left out)
     - 154,843
     - 155,799
     - 155,799

At the typical corner (the look described above) the routed layout has hold +2.2 ps,
no slew violator, and 2 clock pins over 60 ps: lane 1's fill-buffer entry 3
``data[18]`` at 82.0 ps and entry 4 ``data[56]`` at 80.5 ps. The first sits on twin 8's
net, which drives four loads over 27 um with 18.7 fF of routed wire; one load is the
tree builder's dummy load (INVx8, 5 fF) at the far end.

Why hold missed after the route
-------------------------------

The 38 endpoints under 0 at FF are lane 1's window waiting-read registers, lookup
request and pair-mask copies, launched from lane 1's interpolator stage-4 registers.
Read at FF on r15's layout and on release_fix, each with its own SPEF:

.. list-table:: waiting_read_address[7] from request[144], hold at FF
   :header-rows: 1

   * - layout
     - launch clock at request[144]
     - data path
     - capture clock at waiting_read_address[7]
     - slack
   * - r15 (release_eco)
     - 345.2 ps
     - 74.2 ps
     - 388.0 ps
     - +19.4 ps
   * - release_fix
     - 314.9 ps
     - 73.8 ps
     - 390.2 ps
     - -13.4 ps

The capture side did not change (its level-1 clock net, 12 loads, has 51.4 fF of
extracted capacitance on r15 and 52.0 fF after). The launch clock arrives 30.3 ps
earlier, which is the stage-4 twin doing what it should for the clock-pin slew. Hold
repair saw that earlier launch only through the new clock nets' placement estimates,
and those run late on clock nets: on the repaired database ahead of the route, with
every net on placement estimates (a reading made afterwards; in the stage only the
changed nets were estimated), ``request[144]``'s clock read 415.0 ps at FF against
314.9 ps routed, and ``waiting_read_address[7]``'s 463.4 ps against 390.2 ps. Repair
read +10.0 ps and left these paths about as they were; how much of the 30.3 ps it saw
was not read. The fix that follows is to time the
twins' nets as routed before hold repair: split the clocks and route them in a first
round, or take the hold margin from the clock change.

Sign-off
--------

``make signoff-check SIGNOFF_RECORD=1`` from 08:35 to 10:01 on 2026-12-27, in the
main checkout (the lock check ran and passed), with the pending rows written from the
figures above before it started. The entry-4 pin of the clock-slew row was read after
the run: it sits on the kept half of a net that the ECO split, not on a twin's net, and
the row's wording was corrected then. The hold row named the capture clock's long
level-1 net as the cause; the comparison with r15 above, made after the run, showed
the launch clock, and the row was rewritten with it.

::

   OPEN  slack        40 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bulbul_atw (not signed off): 25 passed; open: rtl, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The sign-off's figures against r15's
   :header-rows: 1

   * - item
     - r15 (release_eco)
     - release_fix
   * - setup at SS
     - +24.5 ps
     - +21.4 ps (lane 1's interpolator ``request[208]`` into the window's ``hit``)
   * - hold at FF
     - -16.9 ps, 32 endpoints
     - -13.4 ps, 38 endpoints
   * - hold at SS, TT
     - -10.8 ps (1), -1.8 ps (2)
     - +10.1 ps, +2.2 ps
   * - clock-pin slew at TT
     - 230.4 ps, 37 pins
     - 82.0 ps, 2 pins
   * - slew pins at SS, TT, FF
     - 43, 13, 7
     - 0, 0, 0
   * - rtl registers
     - 518 of 26,211
     - 518 of 26,211
   * - IR drop VSS, VDD
     - 2.07%, 1.98%
     - 1.61%, 1.98%

The project's own checks, beside it on cores 8 to 14: scan flush, reset check, pixel
path (16 cycles), routed layers (147,038 signal nets on M2 to M7), design figures
(57.9%, SLVT 10.6%, gating 99.3%) and power (idle 4.5%, 90 Hz 52.9%) pass; skew fails
at 117.8 ps at SS, 105.1 at TT and 99.8 at FF (r15: 130.9, 122.0, 118.9), with the
latest sink lane 1's interpolator ``request[28]`` and the earliest lane 1's window bank
0 macro. The stage-4 twin moved the latest sinks earlier.

``runs/signoff.csv`` is this run's (``--record``). ``runs/route-fix.png`` is the final
report's routing picture of ``release_fix``, scaled down.

Not checked
-----------

* The vt stage was not run again at this commit; its layout is r15's.
* The full stage with ``ECO_ROUTE=changed`` was not run to its end; the DRT-1231 trap
  was not traced further than the pin and its net.
* Hold repair's long stretch without progress was read from its own table only.
* The typical-corner figures above come from the look described there, not from a
  project check; the sign-off's own typical corner is in the sign-off section.
