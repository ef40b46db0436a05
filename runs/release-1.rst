Release 1.0 run: make signoff from an empty build folder
=========================================================

The closing run of the closure work and the run of release 1.0: one ``make signoff`` at
bad1970, from a clean checkout and an empty build folder, on this kind of machine as it
comes (15 cores, 47.2 GiB, no swap), through synthesis, the flow to GDS, the
threshold-voltage ECO, the whole sign-off and the project's own checks, followed by
``make views`` and the sign-off's ``--record``.

How it ran
----------

``make signoff`` started at 10:00:30 and ran without a stop. The flow stages ran on
cores 0 to 13 with 14 threads. The sign-off command ran there too, with 14 jobs, and
the project's own checks ran beside it on cores 8 to 14 with 7 threads. The machine's
used memory was read every 10 s.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory of the stage
   * - synthesis
     - 4 min 0 s
     - 0.8 GB
   * - floorplan, macros, taps, grid
     - 1 min 15 s
     - 1.7 GB
   * - placement (global, repair, detailed)
     - 9 min 36 s
     - 2.1 GB
   * - clock tree (trunk, tree builder, repair, balance, cleanup)
     - 18 min 23 s
     - 3.1 GB
   * - global route with its repair
     - 1 h 11 min 52 s
     - 5.5 GB
   * - detailed route (iterations 0 to 5)
     - 1 h 31 min 27 s
     - 32.4 GB
   * - fill, final report, GDS
     - 7 min 13 s
     - 5.5 GB
   * - threshold-voltage ECO, its final report and GDS
     - 13 min 36 s
     - 10.6 GB used on the machine
   * - sign-off beside the own checks
     - 1 h 6 min 19 s
     - 30.8 GB used on the machine

The machine's used memory peaked at 35.0 GB (13:05, in detailed routing's iteration 3),
with 13.3 GB still available; there is no swap, and none was needed.

Flow figures
------------

Global route ended with no overflow and read setup -79.9 ps (TNS -4.45 ns) and hold
-33.9 ps on its last fresh route, the same figures as r14's global route
(``runs/route-5.rst``): the inputs that reach that stage have not changed since, the
trunk's supply connection aside.

The detailed router ran the flow's schedule (``flow/route_schedule.tcl``): iterations 0
to 2 in workers of 14 global-route cells, the later ones in the router's own.

.. list-table:: Detailed routing
   :header-rows: 1

   * - iteration
     - workers (cells)
     - violations after it
     - elapsed
     - router peak so far
   * - 0
     - 14
     - 32,713
     - 21 min 8 s
     - 27.1 GB
   * - 1
     - 14
     - 6,597
     - 27 min 11 s
     - 27.4 GB
   * - 2
     - 14
     - 5,477
     - 23 min 21 s
     - 27.4 GB
   * - 3
     - 7
     - 169
     - 13 min 39 s
     - 31.7 GB
   * - 4
     - 7
     - 10
     - 1 min 28 s
     - 31.7 GB
   * - 5
     - 7
     - 0
     - 20 s
     - 31.7 GB

Iteration 3, which works only where violations are but keeps the stock workers of 7
cells, set the peak. r14's route with the stock schedule had peaked at 46.9 GB and
needed iterations 0 to 7 (``runs/route-6.rst``).

The ECO stage read the routed layout with the flow's extraction and swapped the
threshold voltage of 114 cells on failing setup paths, with no cell added, removed or
moved and no wire changed::

   ECO RESULT
                            before        swapped
   setup WNS (ps)           -131.2          -62.5
   setup TNS (ps)         -10496.3          -75.8
   hold WNS (ps)             -19.2          -19.2
   slew violators              529            527
   cap violators                 0              0
   cells                    155258         155258

Routed and extracted before the ECO the layout read -131.2 ps against -79.9 ps on the
fresh global route, 51 ps worse (r14: 74 ps). The worst path is again lane 1's pair
mask broadcast into the window's ``hit`` register. We did not compare the two
estimates path by path on this run.

Sign-off
--------

``signoff`` 1.6d ran on ``release_eco`` with 14 jobs, beside the project's own checks,
and ended::

   SIGNOFF FAIL bulbul_atw (not signed off): 24 passed; failed: record; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 run
     - r14 (``runs/route-6.rst``)
   * - lock
     - pass (the checkout lies beside the locked files, so the check ran)
     - not applicable
   * - grid, ir
     - pass; drop 1.78% (12.5 mV), fed over the 14 M9 pin shapes of each rail
     - fail on the trunk's 72 untied supply pins
   * - routing
     - pass, no violation
     - fail on a stale pending row
   * - slack, setup
     - -62.5 ps at SS, 3 endpoints, TNS -0.076 ns (114 swaps)
     - -62.0 ps, 20 endpoints, TNS -0.232 ns (166 swaps)
   * - slack, hold
     - -19.2 ps at FF (70 endpoints), -12.1 at SS (11), -10.2 at TT (3)
     - -26.8 ps at FF (96), -11.6 at SS (11), -9.5 at TT (4)
   * - clocks, slew at TT
     - 150.4 ps, 311 pins over 60 ps
     - 166.8 ps, 335 pins
   * - electrical, slew
     - 526 pins over 320 ps at SS (worst 578.6 ps), 35 at TT and at FF
     - 714 pins at SS (worst 592.5 ps), 67 at TT, 65 at FF
   * - rtl
     - 518 of 25,959 registers, the same points as r14
     - 518 of 25,959
   * - record
     - fail: setup slack -62.5 against the recorded -37.9 ps, excepted endpoints 6,152
       against 6,150
     - fail, the same two figures

Every open item lies under its pending row, so the verdict failed on the record check
alone. The worst setup path is again lane 1's pair mask broadcast: the window's
``lookup_request[271]`` drives four BUFx16f wire buffers in a chain, with 15, 23, 26 and
27 loads, before the row terms of ``hit`` (0.946 ns from the launching clock pin to the D pin
against a 943 ps period). The hold misses are the fill-buffer data into the window
banks' write registers and window row state into a neighbour's scan input, as on r14.
The sign-off took 1 h 6 min, of which the rtl check alone took 66 min.

The project's own checks
------------------------

They ran beside the sign-off, in the order of the Makefile, and all ended before it:

.. list-table::
   :header-rows: 1

   * - check
     - result on ``release_eco``
   * - ``make scan-flush``
     - pass, four chains of 8,067, 8,067, 8,066 and 977 flops
   * - ``make reset-xcheck``
     - pass, 2,542 checks over 400 cycles after reset
   * - ``make pixel-path``
     - pass, 16 cycles on a window hit against 18
   * - ``make check-routed``
     - pass, both supplies connected, 146,523 signal nets on M2 to M7 only
   * - ``make skew``
     - fail: clk 114.2 ps at SS (arrivals 502.4 to 616.5 ps, 5th to 95th percentile
       522.2 to 590.0 ps), 107.5 ps at TT and 109.9 ps at FF, in both modes; pclk 43.7,
       31.8 and 25.8 ps
   * - ``make design-figures``
     - pass, utilization 58.8%, SLVT 6.1% of 146,969 cells, 99.3% of flops behind a
       clock gate
   * - ``make power``
     - pass, 44.20 mW at full load, 23.36 mW at 90 Hz (52.9%) and 1.83 mW idle (4.1%),
       standard cells at TT

Skew is better than r14's (123.7, 121.3 and 123.3 ps) at every corner, and still over
the specification's 80 ps. The latest sinks at TT and FF are lane 1's fill-buffer
flops, behind the leaf nets described below, and the earliest are the window macros.

Views and record
----------------

``make views`` ran on ``release_eco`` once the sign-off had ended (checkout at 759999d,
which differs from bad1970 only in the pending rows; cores 12 and 13, two threads) and
wrote its 11 views in 982 s, each read back and checked: the GDS, the final netlist
without and with power pins, the abstract LEF, Liberty models in mode ``func`` at SS and
FF (one session a corner), sign-off's SPEF at SS, TT and FF, and an SDC for each of
``func`` and ``shift``. Both models have the layout's 488 ports. The latest ``clk``
insertion they carry is 605.8 ps at SS and 397.9 ps at FF, and the 148 clock-to-output
arcs at FF are 0.54 to 0.62 of those at SS. The sessions that wrote the models, with the
ports' drivers left out, read setup -62.46 ps and hold -12.13 ps at SS and hold -19.23
ps at FF, as the sign-off did; their setup at FF, 217.37 ps, lies 8.5 ps above the
sign-off's 208.9 ps, which has the drivers in.

A second whole sign-off on the same layout, at 759999d with the rewritten pending rows
and ``--record`` (cores 0 to 11, 12 jobs, 14:50 to 16:00), wrote this run's 21 figures to
``runs/signoff.csv`` and ended::

   SIGNOFF OPEN bulbul_atw (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

So every item that fails lies under a pending row with its figure and cause, and the
record check now holds later runs to the release layout's figures (setup -62.5 ps,
hold -19.2 ps, 6,152 excepted endpoints, 1,163,163 um of wire, 96.4 mW).

Trials beside the run
---------------------

Two trials ran on core 14, the one core that the flow stages leave free, while the run
went on. Neither changes the flow.

Clock-pin slew in lane 1's fill buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks check's slew item fails at TT on the leaf clock pins of lane 1's fill-buffer
entries (r14: 166.8 ps against 60 ps, 335 pins). A short OpenROAD script of our own read
r14's routed ``release_eco`` database: for each of its 5,217 clock nets the routed wire
length by layer (from the net's wire) against the half-perimeter of its pins. The worst
net of the slew item, ``clknet_4_14_0`` of lane 1's ``g_entry[2].clk_entry``, is a
BUFx12f driving 10 flops whose pins span 44.2 um; it is routed over 137.0 um (M2 14.1,
M3 60.0, M4 40.1, M5 22.8 um), 3.1 times the half-perimeter, the only clock net above
3. The other nets of lane 1's fill-buffer entries have 8 to 13 flops spread over 44 to
72 um and 107 to 152 um of wire. So the detour is a factor of two to three here, not
the factor of ten read on the release layout; the load comes mostly from leaf nets that
span 45 to 85 um.

Each of lane 1's fill-buffer entries has one clock gate for 138 flops, which the
placer spreads over 81 x 46 um. The tree builder's log for ``g_entry[2]`` shows an
H-tree of four levels whose last sub-regions are 20.3 x 11.4 um with at most 15 sinks,
yet on this run's clock-tree database (``4_cts.odb``) the nets of that level drive 12
to 18 flops over 71 to 85 um. We then built the tree again from this run's placed
database with two settings, each on one thread:

.. list-table:: Clock tree trials from the same placement
   :header-rows: 1

   * - tree builder setting
     - clock nets
     - nets whose pins span over 40 um
     - widest net of lane 1's fill buffer
     - setup after the tree
   * - flow's (clustering diameter at its default)
     - 5,217
     - 399
     - 84.7 um, 15 flops
     - -154.65 ps, TNS -0.648 ns
   * - ``-sink_clustering_max_diameter 20``
     - 5,010
     - 392
     - 84.7 um, 15 flops
     - -154.65 ps, TNS -2.414 ns
   * - and ``-sink_clustering_size 10``
     - 5,332
     - 395
     - 84.7 um, 15 flops
     - -151.86 ps, TNS -0.686 ns

Neither setting reached these nets: the widest ones are the same nets with the same
flops. Why the last level of the H-tree spans four times its sub-region was not found;
what the tree builder's clustering does below a gate of this size, and what our balance
step and the cleanup after it change there, are the next things to read. The flow is
unchanged.

The rtl check with array words as registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r14 the rtl check's 494 differing registers are all word 0 of the filters' small
unpacked arrays (``bilinear_carry_11``, ``candidates_14`` and the like, three words
each). Synthesis packs the three words into one wide wire named after word 0, so that
``bilinear_carry_11[0][30]`` of the netlist is bit 4 of word 1; the check pairs it with
the RTL bit of the same name, which does not exist, and pairs bits 0 to 25 with word 0
of the RTL, whose next state then differs.

Run e2 of ``runs/rtl-2.rst`` had mapped each array word to registers of its own in
synthesis (``memory_collect`` and ``memory_map`` before the flow's synthesis), and its
netlist names each word on its own. ``signoff run --only rtl`` on e2's placed database,
with e2's RTL, on one job (3,818 s), found 2,366 of 25,753 registers differing: 2,354
without a partner (2,118 of them in the lanes, the filters' words among them, 80 pieces
and 84 quotient bits of the divider, 64 in the AXI master), 16 differing, 4 undecided,
200 present in one netlist only, and the vertex stores' four macro inputs. So naming
the words separately does not let the check pair them; it pairs fewer registers than
the flow's synthesis. The flow's synthesis stays, and the rtl row stays open with no
proof standing in.
