Closing run r18: r17's routed layout with the load-slew step
=============================================================

r18 is ``make signoff SIGNOFF_FLOW_CPUS=0-13 OWN_CHECK_CPUS=8-14 SIGNOFF_RECORD=1`` on
r17's build folder (``closing-3.rst``), on the same machine of 15 cores and 47 GiB. The
RTL (6c78a3f), the flow and every flow stage up to the routed layout are r17's and were
kept by their stamps; the ECO scripts changed by the load-slew step
(``flow/eco_load_slew.tcl``), so all four ECO stages ran again from r17's routed
``release`` layout.

The first start, at 00:20 on 2026-12-29 at 0701bc4, ran the threshold-voltage stage
(kept by its stamp from the session before) and stopped three minutes into the
full-mode stage: OpenROAD crashed with signal 11 in ``repair_design`` right after the
load-slew step had buffered 51 nets. A run under gdb gave the stack
``rsz::RepairDesign::repairNet`` → ``GraphDelayCalc::findVertexDelay`` →
``Search::requiredInvalid``. Three short sessions of our own on the same input, with
the stage's extraction and four threads, told the cause:

.. list-table:: Trials of the crash (the full-mode stage up to repair, 4 threads)
   :header-rows: 1

   * - trial
     - change
     - result
   * - A
     - none
     - signal 11 in ``repair_design``, as with 14 threads
   * - B
     - the step's own ``est::estimate_parasitic_net`` of the two nets of each new buffer,
       and the slew read back after it, left out
     - ``repair_design`` ran through in 30 s
   * - D
     - the step as landed, but after ``repair_design``
     - ``repair_design`` ran through; ``repair_timing -hold`` after the step crashed
       with signal 11

The step no longer estimates the nets itself and leaves them to the resizer's next
timing update (80501e7). The run started again at 00:39 at that commit. The changed
step script reran the threshold-voltage stage, which repeated r17's exactly (195 cells
swapped, setup -61.7 to -9.6 ps, hold -16.0 ps, 38 slew violators).

Full-mode ECO
-------------

The full stage split 12 clock nets over the 55 ps clock-pin slew bar. The load-slew
step found 334 pins on 90 nets over its bar (the 320 ps limit less 20%); it buffered 51
nets and left 39 whose driver pin is itself over the bar, which ``repair_design`` then
takes. On the stage's extraction and placement estimates for the changed nets::

                             before       repaired
    setup WNS (ps)             -9.6           -0.2
    setup TNS (ps)             -9.6           -0.2
    hold WNS (ps)             -16.0           10.0
    slew violators               38              0
    cap violators                 0              0
    cells                    154735         155681

The stage's table counts 946 cells added (r17: 800) and 13 resized. Its log names 12
clock twins, 51 load buffers, 33 buffers of ``repair_design`` (29 nets, 39 slew and one
capacitance violation found) and 139 hold buffers (RSZ-0032, 645 endpoints found);
what the other 711 added cells are was not read.

The route of every signal net took 1 h 39 min (33,082, 6,271, 5,707, 126, 1 and 0
violations, peak 31.6 GB, ``6_eco_route_0.log``); the stage ended at 02:47. Extracted
after the route, by the stage itself::

                             before       repaired         routed
    setup WNS (ps)             -9.6           -0.2          -23.5
    setup TNS (ps)             -9.6           -0.2          -23.5
    hold WNS (ps)             -16.0           10.0           -4.7
    slew violators               38              0              3
    cap violators                 0              0              0
    cells                    154735         155681         155681

The load-slew step took the slew violators from r17's 28 to 3 (330 to 335 ps), but
setup came out 7.3 ps worse than r17's at the same point (-16.2 ps). We read the one
failing path in a session of our own on ``release_fix`` with the stage's SPEF (core 14):

- launch: lane 1's interpolator pair-mask copy ``g_mask_copy[3].u_mask_copy/q[8]``,
  clocked at 563.5 ps behind the stage-4 clock gate; capture: lane 1's window ``hit``
  at 1439.8 - 943 = 496.8 ps behind the far fill-register gate, so the path has 66.7
  ps less than a period;
- three hold buffers in a row on the flop's output (``hold23702``, ``hold22426``,
  ``hold18220``, BUFx2 in RVT, 101 ps together): hold repair of the flow and of each
  ECO round added one, on a launch that also reaches endpoints with little hold margin;
- a load-slew buffer (``eco_load_buffer23475``, BUFx4, 79 ps with its wire) after an
  AND3x1 that drives 16.4 fF: the step moved the far load behind a buffer, on a path
  that had 9.6 ps of setup to lose.

The worst hold path after the route (-4.7 ps, at SS in our session) runs from lane 1's interpolator
``request_valid`` to the window's ``request_held``.

Hold round and second threshold-voltage ECO
-------------------------------------------

The hold round (``release_hold``, 02:47 to 04:04) split 3 clock nets over the clock-pin
slew bar. The load-slew step found 135 pins on 18 nets over its bar and buffered 13;
``repair_design`` added 3 buffers and resized 2 cells, and hold repair added 195 hold
buffers at 142 endpoints: 214 cells. Its first route attempt stopped on DRT-1231 at the
scan-enable pin of ``g_lane[0].u_window``'s ``predict_select[56]`` flop, as on r15 and
r17; the second routed the change in 49 min (3,278, 706, 11, 1, 1 and 0 violations,
peak 26.1 GB). The second threshold-voltage stage (``release_setup``, 04:04 to 04:21)
swapped 16 cells. Both on the stages' own extraction::

                          release_fix   hold repaired   release_hold   release_setup
    setup WNS (ps)              -23.5           -23.5          -26.3           +23.1
    setup TNS (ps)              -23.5           -23.5          -26.3             0.0
    hold WNS (ps)                -4.7            10.0           +3.8            +3.8
    slew violators                  3               0              0               0
    cap violators                   0               0              0               0
    cells                     155,681         155,895        155,895         155,895

Sixteen threshold swaps took the one failing endpoint from -26.3 to +23.1 ps of worst
slack; r17's 64 swaps had left -16.4 ps. Which cells were swapped on the path read
above was not read.

.. list-table:: ECO stage times, r18 (from the stages' logs)
   :header-rows: 1

   * - stage
     - r18
     - r17
   * - threshold-voltage ECO (``release_eco``)
     - 14 min
     - 16 min
   * - full-mode ECO (``release_fix``)
     - 1 h 53 min (route 1 h 39 min)
     - 2 h 16 min (route 1 h 53 min)
   * - hold round (``release_hold``)
     - 1 h 17 min (second route attempt 49 min)
     - 1 h 21 min (second route attempt 47 min)
   * - second threshold-voltage ECO (``release_setup``)
     - 17 min
     - 15 min

Sign-off
--------

``make signoff-check`` started at 04:21 on ``release_setup``, with the sign-off's slack
and electrical pending rows removed beforehand on the stage figures above. The sign-off
run (``scripts/signoff_stage.sh`` with ``--record``, cores 0 to 13) ended at 05:29::

    SIGNOFF OPEN bulbul_atw (not signed off): 27 passed; open: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of release_setup
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +22.8 ps at SS, +164.1 at TT, +235.5 at FF, each on ``axi_arready``
       into a predictor queue register; hold +9.9, +11.6 and +3.8 ps at SS, TT, FF
   * - electrical
     - pass: no pin over the slew or capacitance limit at any corner; worst slew
       267.3 ps at SS against 320 ps
   * - clocks
     - pass: clock-pin slew 47.43 ps at TT, port skew 31.4 ps at SS against 47.2 ps
   * - ir
     - pass: 2.28% on VDD, 2.06% on VSS, 95.9 mW
   * - rtl
     - open: 4 of 1,262 macro inputs unmatched (bits 46 and 47 of both vertex stores'
       write data) and 2,158 of 25,607 registers differing, both under their pending
       rows; 581 RTL and 442 netlist registers unpaired, as on r17
   * - record
     - not compared: with ``--record`` it wrote its 23 figures to ``runs/signoff.csv``,
       which now holds r18's in place of r15's
   * - every other check
     - pass, among them equiv, gatesim (24 items), bench, coverage (98.9% of lines,
       96.9% of branches), mutants (29 of 30, 19 of 20, the same two survivors),
       drc (131 of 651 windows), lvs, routing, structure, crossings and sdc

The rtl check's macro miss, read on the synthesised netlist: the seam weight is 255
less eight times a distance, or 0, so bits 2:0 of the vertex record's seam field are
always equal. Synthesis kept one flop, ``ram_wdata[48]``, whose inverted output drives
``wd_in[46]``, ``wd_in[47]`` and ``wd_in[48]`` of each vertex store. The check pairs it
with the RTL's bit 48 and finds no partner for the RTL's bits 46 and 47, so the two
pins they feed stay unmatched. In a trial run of the rtl check alone on r17's layout
(same netlist up to the ECO cells, core 14, 3,440 s), a copy of the configuration that
listed the unpaired RTL registers under ``[[retimed]]`` (the filters' packed arrays,
the window's ``waiting_read_address``, the interpolator's axis-2 set-up words, those
two write-data bits, ``ar_record`` and two divider bits) left the four inputs
unmatched and 1,378 registers differing, and still named 55 RTL registers without
partner. It was not taken into the configuration.

.. list-table:: Project's own checks on release_setup
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - pass: 8,151, 8,151, 8,151 and 977 flops, each pattern back after as many shifts
   * - four-state reset
     - pass: 2,542 checks over 400 ``clk`` cycles after reset
   * - pixel path
     - pass: 16 cycles on a window hit, against 18
   * - routed layers
     - pass: 147,149 signal nets on M2 to M7 only
   * - design figures
     - utilization 57.9%, 147,606 cells, SLVT 9.6% (14,177), 99.3% of flops (25,272
       of 25,446) behind a clock gate
   * - skew
     - fail: ``clk`` 136.1 ps at SS, 97.4 at TT, 95.5 at FF against 80 ps; ``pclk``
       30.6, 24.4 and 22.4 ps. At SS the 1st to 99th percentile of arrivals span 72.2
       ps (521.1 to 593.3 ps); the earliest sink is lane 1's interpolator
       ``request_valid`` (497.4 ps), the latest lane 1's window ``predict_select[18]``
       (633.5 ps)
   * - power
     - pass: standard cells at TT 43.72 mW at full load, 23.10 mW (52.8%) at 90 Hz and
       1.94 mW (4.4%) idle, with 27 mW of macros on top

``make signoff-check`` exits 1 on the skew check alone.

Views
-----

``make views VIEWS_CPUS=0-7 VIEWS_THREADS=8`` at 80501e7 built the 11 views of
``release_setup`` in 753 s after the sign-off, and each was read back and checked:
147,616 instances in both netlists, 148 clock-to-output arcs at FF between 0.55 and
0.64 of those at SS, latest ``clk`` insertion 623 ps at SS and 385 ps at FF.
``doc/integration.rst`` now gives r18's figures.
