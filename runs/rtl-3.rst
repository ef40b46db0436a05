RTL repairs after release 1.0
=============================

Five defects were found at the ports of ``bulbul_atw`` after the layout of r15. They
were repaired in one change of the RTL (6c78a3f), and each has a bench run that fails
on the RTL before it and passes after it. The new layout of the repaired RTL is run r16.

Stop before the first tile
--------------------------

A ``STOP`` seen while the grid unit was still forming the rotation matrix ended the
frame with no tile, as the interface allows. The grid's root gate then closed once the
drain had ended, with the multiply-accumulate's operand stage holding the first half of
a pass's last term. The next frame start cleared the grid's state machine, counters and
resolver but not that stage, so the term completed in the new frame and its resolve was
taken as the new frame's first matrix entry (R00). Every pixel of that frame was wrong.

A frame start now takes priority over the operand stage, clears the background ray
step, and returns the divider to its idle state (``rtl/atw_grid.sv``,
``rtl/atw_srt_divider.sv``). The lane and fill domains are not affected, because their
gates close only once those units are empty. A sweep of the stop from 100 to 172 cycles
after the ``ENABLE`` write on the offsets case, each followed by a checked frame with
another pose, failed at 130 cycles before the repair and passed at every point after it.

Shared pair at high fabric latency
----------------------------------

At a fixed latency of 400 cycles the walk of a tile was held by the burst queue for as
long as its 68 bursts took to go out at 16 outstanding, about 1,700 cycles. The next
tile's walk started only then, after the tile before had released its top rows, so the
pair that both footprints share was no longer owned and was fetched again in every row.

The share rule no longer asks whether the tile before still owns the slot
(``rtl/atw_predictor.sv``, the specification's Predictor section). Only the next tile's
walk can assign a slot that the tile before has released, so the slot still holds the
pair or its fill. After the first tile of a tile row a footprint row is one burst again.

.. list-table::
   :header-rows: 1

   * - run
     - before (pixels per 1000 cycles)
     - after
   * - fill-rate case (8 x 2 tiles at identity) at a fixed latency of 400 cycles
     - 1,185
     - 1,987

Status snapshot
---------------

``RUNNING`` was the frame state itself while ``IDLE`` was registered one cycle behind
it, so the word sent in the frame-start cycle had both bits set, and the pose time
lagged ``RUNNING`` by the same cycle. ``RUNNING`` is now registered like ``IDLE``, and
the frame count takes the frame end one edge later, so every field of the word
describes the same cycle (``rtl/atw_frame_ctrl.sv``).

EXOKAY
------

The AXI master set ``AXI_ERROR`` on any response other than OKAY. It now keeps only
bit 1 of ``axi_rresp`` (SLVERR, DECERR) with the beat (``rtl/atw_axi_master.sv``).

Status copy in an APB reset
---------------------------

The ``pclk`` copy of the status word was clocked at every edge while ``preset_n`` was
low, whether or not the core's request was high. A word sent within about a nanosecond
of the last edge of the reset could be sampled while it changed, and read by an access
that waited through the reset. The copy now loads only while the synchronized request
is high, in reset too (``rtl/atw_apb_regs.sv``), which is what the sign-off
configuration's qualified crossing of ``u_config_shadow.status_held`` assumes. Its gate
is the one gate that the synchronized reset does not open, as the specification's
Resets section now says. Two-state simulation cannot show a mixed word, so the bench
checks the rule's timing at the ports instead. A read of ``FRAME_COUNT`` waits through
an APB reset of eight ``pclk`` periods while the last beat of a one-tile frame is swept
across the release. A read that returns the new count must complete at least 40 ns
(four ``pclk`` periods) after the last beat, because the copy loads at the third
``pclk`` edge after the core's word changes and the read samples and completes one
period each after that. The repaired RTL returned it at 43.0 ns at the earliest, the
RTL before the repair down to 23.4 ns.

Bench runs
----------

The bench keeps its twelve runs, the most that the sign-off allows, so each new test
is part of the run of the nearest topic. On the RTL before the repairs exactly these
five runs fail, with the lines below, and the other seven pass. On the repaired RTL all
twelve pass, with the RTL's assertions on (``scripts/bench_assert.py``) and under
``signoff run --only design,bench``.

.. list-table::
   :header-rows: 1

   * - defect
     - run and part
     - line on the RTL before the repairs
   * - stop before the first tile
     - ``alias``: a stop swept over 12 positions after a pose arrives and 12 after the
       last beat of a frame, each followed by a checked frame
     - ``stopstart frame 1 beat 0 (tile 0, x 0, y 0): seen 85b1c07cb1da99e9 eye 0,
       expected 836583806dedc972``
   * - shared pair at high latency
     - ``fillrate``: 6 x 1 tiles at identity, fixed latencies of 400 and 410 cycles,
       at least 1980 pixels per 1000 cycles from the first beat of tile 1
     - ``rate at a fabric latency of 400 cycles is 1182 pixels per kcycle, below 1980``
       (410 cycles: 1152; repaired RTL: 1983 and 1987)
   * - status snapshot
     - ``commit``: 8 frame starts with ``STATUS`` and then all four status registers
       read back to back
     - ``STATUS reads 0000000a, RUNNING and IDLE together``
   * - EXOKAY
     - ``axierr``: frames with some and with every beat EXOKAY, then SLVERR, then
       DECERR after a core reset
     - ``STATUS.AXI_ERROR (004) reads 0000000c, expected 00000000``
   * - status copy in an APB reset
     - ``resets``: the release sweep above, 15 positions
     - ``FRAME_COUNT read through an APB reset returns the new count 23.4 ns after the
       last beat`` (6 of 15 positions below 40 ns)

Weaknesses of these tests:

* The rate at 400 and 410 cycles is 1983 and 1987 against a floor of 1980, so little
  margin is left.
* On the RTL before the repairs the stop fails at 3 of about 30 positions after a pose
  (leads 3, 13 and 26 cycles), so a shift of a few cycles in the engine's start could
  move a failing position out of the 12 swept.
* In the ``alias`` run the first stop case reaches the bench's limit of 40 errors
  before the second case runs; the second case failed at its lead 3 when run alone.
* Never seen to fail on the RTL before the repairs: the order checks of the status
  registers other than ``STATUS``, the check that a stop leaves whole tiles, the pose
  time after a stop, and the DECERR part (that RTL flags DECERR as well). The status
  order checks and the DECERR part failed on deliberately wrong copies of the RTL or
  bench. The check that a stop leaves whole tiles, the pose time after a stop and the
  order branch for an earlier pose time after a frame start were never seen to fail.
* The twelve runs take about 45 s together on a quiet machine, over the 40 s that the
  sign-off advises for gate-level simulation and mutants.

Mutation testing
----------------

``signoff run --only mutants`` on the repaired RTL and the bench above (the CI run of
9ba1969) caught 28 of 30 mutants and 19 of 20 control mutants. One survivor was new:
bit 4 of lane 0's pair-mask copy for row group 5 stuck at 0 (mutant 18), which lets the
window's hit check skip word-pair slot 4 in row slots 40 to 47. No run reached a
request that needs pair slot 4 there while its fill is still on the way.

The ``fillrate`` run now ends with a frame of the model case ``slowfill``. Eye 0 has one
level-0 tile whose footprint covers pairs 0 to 4 and rows 40 to 73, so each row is
fetched as pairs 0 to 3 and then pair 4. Eye 1 lies outside its buffer and fetches
nothing. The fabric returns one beat every 16 cycles, so the last pixel of each output
row waits for pair 4 with pair 3 already in. On a copy of the RTL with that bit forced
to 0 (kept outside the repository), the run failed on exactly the seven pixels expected
(``slowfill frame 0 beat 31 (tile 0, x 31, y 0): seen 003c0f03ee0aaeca eye 0, expected
003c0f03eb0a2aa1``). ``signoff run --only mutants`` then caught 29 of 30 (mutant 18 by
``test=fillrate``, 634 s) and 19 of 20. The check relies on the SRAM holding other data
from the run's earlier frames, and it covers lane 0 and the boundary between pair
slots 3 and 4 in row group 5 only.
