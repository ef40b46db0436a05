Window broadcasts and the synthesis split
=========================================

Window broadcasts (RTL change after freeze)
-------------------------------------------

The worst setup paths of the release layout after its ECO (``signoff-2.rst``) both
ended in lane 1's source window:

* ``g_lane[1].u_interp.request[56]`` (pair mask bit 2) into ``g_lane[1].u_window.hit``,
  -37.9 ps. The pair mask bit fed all 128 row terms of the hit check across the slot
  array, through a hold buffer and three BUFx16f wire buffers of 25 to 33 loads, about
  100 ps each.
* ``g_lane[1].u_predictor.predict_parity`` through the predictor's write decision into
  the enables of 64 row clock gates, -23.7 ps. The decision reached every row, and an
  ICGx1 enable needs 65 ps of setup ahead of a clock that arrives earlier than the
  registers behind it.

Both were changed at the source in ``rtl/atw_window.sv`` (09d2d10):

* The hit check was reduced per pair over the rows first, so that each row mask bit
  stayed within its row and only the eight pair bits and the parity met the reduced
  columns at the end. The function is the same, since one parity holds for all rows.
* Each row's gate opens on the row select alone (a registered one-hot), and the
  predictor's write reaches only the registers' D pins. A row clocked for the select
  alone keeps its state, because every next-state term is then zero.

A Yosys equivalence run of the new window against the frozen one (``equiv_make``,
``equiv_simple -seq 1``, macros and the clock-gate cell as black boxes) proved 15,001
of 15,065 points, ``hit`` and both ``lookup_hit`` bits among them. The 64 unproven
points are the row gates' enables, which differ by design. ``make bench-assert`` passed
(12 runs, 143 s), and ``signoff run --only lock,design,bench,coverage,mutants`` passed
(mutants 864 s on two jobs).

The per-pair reduction was withdrawn (f84bf36). It needs 32 column trees of 64 leaves
across each lane's slot array, where the row form reduces each row locally, and every
placement of it had far more wire:

.. list-table::
   :header-rows: 1

   * - placement
     - hit check
     - HPWL after detailed placement (um)
   * - release run, 14 threads
     - per row (frozen)
     - 897,706
   * - e1, four threads
     - per pair
     - 1,015,993
   * - e3 (``-nofsm``), four threads
     - per pair
     - 1,013,600
   * - r13, 14 threads (stopped in the clock tree stage)
     - per pair
     - 1,038,222

e1's global route then needed 23 extra iterations to clear its overflow (33.1% of the
resource used against 27.2%, 1,709,293 um of wire against 1,431,202) and read -711 ps
of setup ahead of its repair. The row gate change stays: against the frozen window the
equivalence run proves 15,385 of 15,449 points, all but the 64 row gate enables, and
``make bench-assert`` passes. The pair mask broadcast into ``hit`` is therefore open
again. Registered copies of the pair mask for groups of rows, each in a module that the
flow keeps (Yosys merged two equal registers even with ``keep`` on them in a trial), are
the next fix to try.

Synthesis: state codes and array words
--------------------------------------

The rtl check's mismatches on r10 (``rtl-1.rst``) were put down to two synthesis
effects, recoded state machines and array words packed into wide memories. The
withdrawn change undid both at once and cost 115 ps after placement. We took the two
parts apart on the new RTL, each placed with the same flow on four threads:

.. list-table::
   :header-rows: 1

   * - synthesis
     - setup after placement repair
     - setup of the placed layout
   * - flow's (new RTL, e1)
     - -23.0 ps, TNS -0.15 ns
     - not read
   * - array words as registers (e2)
     - -25.9 ps, TNS -0.32 ns
     - -33.7 ps, TNS -0.41 ns
   * - no state recoding, ``-nofsm`` (e3)
     - +0.1 ps
     - -8.8 ps, TNS -0.05 ns
   * - both (e4, five threads)
     - stopped at -427 ps during repair
     - not read

Each part alone costs little. Together they again gave a placement that repair could
not close, as the withdrawn change did. Why the two interact was not found.

The rtl check was run alone on e3's placed layout (``signoff run --only rtl``, 2,366 s
on two jobs): 2,087 of 25,420 registers differ (r10: 2,094 of 25,354), and the same 4
macro inputs. Of the 2,087, 1,618 have no partner (1,024 of them the window rows' owner
bits, merged with other registers as on r10, and the filter's packed words) and 469
differ (all in the filters' packed words: candidates, blend and bilinear carries, top,
middle and bottom). Three points were undecided: lane 1's and lane 0's ``hit`` and
``u_grid.accumulator_sum[50]``. So ``-nofsm`` alone does not move the check, and the
flow's synthesis is unchanged. The packed words and merged registers remain, and no
committed proof stands in for them yet.
