Pair-mask copies for the window's hit check (RTL change after freeze)
=====================================================================

The release layout's worst setup path after its ECO is lane 1's pair mask into the
window's ``hit`` register (``runs/release-1.rst``): the waiting request's
``pair_slots[7]`` reached all 128 row terms of the hit check through a chain of BUFx16f
wire buffers of 15 to 27 loads. On the fresh global route of the release run the same
endpoint was the worst, at -79.9 ps (``runs/correlation-1.rst``). Reducing the check per
pair over the rows had been tried and withdrawn for its wirelength (``runs/rtl-2.rst``).

Change
------

Each window's 64 rows now form eight groups of eight (``MASK_GROUPS``). Group 0 reads the
pair mask and parity from the request register as before. Each other group reads them
from a registered copy of its own:

* the interpolator's stage 4 loads seven copies of ``{parity, pair_slots}`` with the
  request (``g_mask_copy``), which the incoming-request lookup uses;
* the window's waiting register loads seven copies from those (``g_waiting_mask``), which
  the held-request lookup uses.

A pair-mask bit now drives the 16 row terms of its group and one copy. The copies are a
module of their own (``atw_mask_copy``), kept by synthesis (``SYNTH_KEEP_MODULES``),
since flat synthesis merges equal registers, even with ``keep`` on them. The function is
unchanged: every copy loads the same value on the same gated clock as the register it
stands for. Synthesis gives 252 more flops (25,445 against 25,193), 2 lanes x 14 copies
x 9 bits.

``make bench-assert`` passed (12 runs with assertions, 148 s), and
``signoff run --only design,bench,coverage,mutants`` passed (mutants 764 s on two jobs,
the same two survivors as before: ``ram_ce`` stuck at 1 and the ``MULTIPLY`` case match of
``pair_low_high``). No equivalence run against the frozen window was made.

Trial t1
--------

The flow as at 57905eb, with the change and its keep list, synthesis to global route, on six threads
(the release run used 14, so placements differ):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (14 threads)
     - t1 (6 threads)
   * - HPWL after detailed placement
     - 876,925 um
     - 891,221 um
   * - setup after placement repair
     - -7.2 ps, TNS -0.073 ns
     - +0.03 ps, TNS 0
   * - setup after the tree
     - -154.7 ps, TNS -0.648 ns
     - -236.2 ps, TNS -1.348 ns
   * - global route overflow, wire
     - 0, 1,440,796 um
     - 0, 1,460,340 um
   * - final fresh global route: setup, TNS, hold
     - -79.9 ps, -4.446 ns, -33.9 ps
     - -102.2 ps, -1.289 ns, -43.5 ps
   * - ``g_lane[1].u_window.hit`` on that route
     - -79.9 ps
     - -55.2 ps

The broadcast is gone from the hit path: a copy's output drives an INVx3 of 10 loads and
an INVx1 of 8, and no wire buffer. The path that is left is clock skew and depth. The copy
sits in the interpolator on lane 1's gated clock, which reaches it at 664.9 ps, while
``hit`` is clocked from the fill clock at 494.1 ps, so 171 ps of the 943 ps go to skew
ahead of a 420 ps reduction (six OR and AND levels of the 64-row term). The copy's flop
(DFFHQNx1 in synthesis) drives 15.2 fF with a 153 ps slew.

The worst endpoints on t1's route are others:

* the root fill gate's and lane 1's gate enables, -102.2 ps: the core reset synchronizer
  reaches the enable (``| !rst_n``) at 1,138 ps, and the root gate is clocked from the
  trunk at 181 ps, 420 ps ahead of the registers;
* lane 1's bank write data, -81.6 ps: ``offer_select`` through four BUFx16f of 13 to 23
  loads, then an OR3x1 into 39.5 fF with a 630 ps slew, which repair left after the last
  fresh route.

Neither path goes through the changed logic. Lane 1's window rows' owner registers
behind ``release_parity``, the 39 next-worst routed paths of the release layout, are not
among t1's failing endpoints on the global route. The change is kept; the trial shows no
closure by itself, and the skew between the lane and fill clocks at the window is the next
limit of this path. Timing-driven global placement was not tried with it.
