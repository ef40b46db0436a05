Register mismatches of the rtl check (run r10)
==============================================

The whole sign-off run on r10 (``signoff-1.rst``) failed its rtl check: 2,094 of 25,354
registers' next states differed from the RTL, 581 RTL registers had no partner, and 4
macro inputs differed (``wd_in[46]`` and ``wd_in[47]`` of both vertex stores). The same
run's equiv check (synthesized against final netlist) and gate-level simulation passed,
so the difference lay between the RTL and the synthesized netlist.

Diagnosis
---------

We read the check's ``points.txt`` and repeated the comparison unit by unit with Yosys
0.69: each unit read as RTL, synthesized with the flow's own steps, and compared with
``equiv_make``, ``equiv_simple`` and ``equiv_induct``, netlist registers named after
their instances. The clock gate was modelled as a plain wire there, so clock enables
were not compared. The check itself was not run again (6,118 s on r10).

.. list-table::
   :header-rows: 1

   * - group
     - cause
   * - filter (748 points, 494 of the 581), interp (43, 44), tile setup (14)
     - ``memory -nomap`` widened small unpacked arrays into one wide word
       ("Widening base width of memory top_carry_9 ... by factor 4"), so
       ``bilinear_carry_11[0][k]`` held all three channels side by side
   * - frame control (4), grid and divider (166)
     - state machines recoded one-hot (frame control 3 to 5 bits, grid 5 to 20,
       divider 3 to 5), and two divider bits merged
   * - window ``own0``/``own1`` of lane 0 (1,024)
     - ``read_stage.release_all`` and ``read_stage.tile_end`` have the same data and
       gated clock and were merged
   * - window ``bank_address`` (32), ``waiting_read_address`` (32 without partner)
     - duplicate row and pair fields merged
   * - AXI read entries (64)
     - ``ar_record.pairs_minus_one`` merged with ``axi_arlen[2:1]``
   * - vertex store ``wd_in[46]``, ``wd_in[47]``
     - a SAT proof on the grid shows record bits 46, 47 and 48 always equal (a control
       proof of bits 45 and 46 fails), and one flop drives ``wd_in[48:46]``

No group showed a difference in function. Unproven pairs per unit:

.. list-table::
   :header-rows: 1

   * - unit
     - flow of r10
     - names and states kept
   * - filter
     - 558 of 886
     - 0 of 1,506
   * - frame control
     - 8 of 113
     - 0 of 114
   * - tile setup
     - 59 of 858
     - 0 of 908
   * - interp
     - 109 of 996
     - 15 of 1,224
   * - grid with divider
     - 993 of 3,010
     - 42 of 3,307

Fix tried and withdrawn
-----------------------

``flow/canonicalize.tcl`` (SYNTH_CANONICALIZE_TCL: ``memory_collect``,
``memory_map``) turned each array word into registers of its own before synthesis,
and SYNTH_ARGS gained ``-nofsm`` (8545be1). A trial synthesis gave 131,760 cells and
25,172 flops, against 131,402 and 25,193 before, with the RTL's state widths and the
filter's words under their own names.

Its placement then missed timing by far more than r10's. Both netlists were placed
again with the same flow, so that the thread count could be told apart:

.. list-table::
   :header-rows: 1

   * - synthesis
     - placement threads
     - setup after placement repair
     - failing endpoints
   * - r10's (release run of 178d740)
     - 14
     - -1.1 ps, TNS -3.2 ps
     - 5
   * - names and states kept (8545be1)
     - 14
     - -115.8 ps, TNS -165.0 ns
     - 2,603
   * - names and states kept (run r12)
     - 6
     - -115.8 ps, TNS -165.0 ns
     - 2,603

The placer gave the same result at 6 and 14 threads (r10's synthesis matched r10 to
the resize counts), so the synthesis change alone made the difference. The worst path
runs from lane 0's predictor through about 20 buffers into a window row's
``own0`` register. The change was withdrawn (178d740); which of its two parts slows
that path was not found.

With names and states kept, the unit proofs left only registers that synthesis merged
or found constant (interp's ``row_low[4:0]``, the grid's ``digit[2]``, the merges
above), which the check's help counts as handled. ``u_grid.accumulator_sum[50]``
(undecided) and lane 0's ``context1[47]`` were not examined. The flow's synthesis is
r10's again, so the next whole run will report the same kind of mismatches.
