Bulbul-ATW integration notes
============================

``bulbul_atw`` is one flat ASAP7 block with ten SRAM macros (eight fakeram_256x128 for
the source windows, two fakeram_256x64 for the vertex stores) and 147,606 placed cells.
It runs on ``clk`` at 943 ps and on the APB clock ``pclk`` at 10 ns, in two modes:
``func`` and ``shift``, the scan shift at 100 MHz. These notes give what the SoC needs
to place, connect, clock, reset and power it. Ports and registers are defined in the
Bulbul-ATW interface specification, and the budgets below are derived in the
specification's Port timing section.

Unless a table or paragraph says otherwise, every figure comes from closing run r18,
``make signoff`` at 80501e7 on the routed layout of closing run r17 (the flow from an
empty build folder at aec64f9, RTL of 6c78a3f), whose four ECO stages it ran again
with the load-slew step. Its layout is variant ``release_setup``, with results ``6_final.odb``, ``.def``, ``.v``,
``.gds`` and ``.spef``. It is the routed layout after the four post-route ECO stages
that ``make signoff`` runs in order:

* a threshold-voltage ECO into ``release_eco``, which swaps cells on failing setup
  paths in place and changes no wire,
* the full-mode ECO into ``release_fix``, which splits clock nets with slow clock pins,
  buffers far loads over the slew limit behind drivers that meet it, repairs slew,
  capacitance and hold, and routes every signal net again,
* a hold round into ``release_hold``, with the same repairs on the routed clock nets
  and only the change routed again,
* a second threshold-voltage ECO into ``release_setup``.

Timing and IR figures come from the sign-off run on that layout (run ``full``), and the
skew, power and design figures from the project's own checks that ``make signoff`` runs
beside it. Both ran on the checkout at 80501e7, with the sign-off's pending rows
as committed with the run's record. The functional and shift
constraints are the same as for release 1.0, so the port budgets have not changed.

Outline
-------

The die is 305.64 x 205.20 um (62,717 um2, against the specification's limit of 62,720
um2), with the origin at the south-west corner. The core is inset 2.16 um on every side
(301.32 x 200.88 um). Cells and macros fill 57.9% of the core, fill cells left out
(``make design-figures``).

The ten macros stand in one row across the core, from y = 77.76 to 163.92 um, and block
M1 to M4 there. The two vertex stores are stacked at the west end of the row with a gap
of 2.16 um between them. Signals are routed on M2 to M7 only (147,149 signal nets,
``make check-routed``), and M8 and M9 carry the block's power straps.

Pin map
-------

Every signal pin is a 0.024 x 0.084 um shape on M5 at the north and south edges, and a
0.084 x 0.024 um shape on M4 at the west edge, reaching 0.084 um in from the die edge.
The east edge has no pins. Positions are x on the north and south edges and y on the
west edge, from the die origin.

.. list-table:: Pins of closing run r18 (final DEF)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
   * - north
     - M5
     - ``pclk``, ``preset_n``
     - 2
     - 89.868, 89.964
   * - north
     - M5
     - ``apb_*`` (47 in, 34 out)
     - 81
     - 90.060 to 97.740
   * - north
     - M5
     - ``axi_ar*`` (58 out, ``axi_arready`` in)
     - 59
     - 137.196 to 142.764
   * - north
     - M5
     - ``axi_r*`` (136 in, ``axi_rready`` out)
     - 137
     - 142.860 to 155.916
   * - south
     - M5
     - ``pix_data[29:0]`` (eye 0)
     - 30
     - 139.788 to 142.572
   * - south
     - M5
     - ``pix_eye``
     - 1
     - 143.724
   * - south
     - M5
     - ``clk``, ``pix_valid``, ``pix_sof``, ``pix_eot``, ``rst_n``, ``pix_ready``
     - 6
     - 152.556 to 153.036
   * - south
     - M5
     - ``pix_data[59:30]`` (eye 1)
     - 30
     - 162.060 to 164.844
   * - west
     - M4
     - ``scan_*`` (6 in, 4 out)
     - 10
     - 10.764 to 11.628
   * - west
     - M4
     - ``pose_*`` (129 in, ``pose_ready`` out)
     - 130
     - 109.836 to 122.220
   * - east
     -
     - none
     -
     -

Within each group the pins stand in bus order at a pitch of 0.096 um. The signal and
supply pins have the same layers, shapes and positions as in release 1.0. The pin counts
per edge (279 north, 67 south, 140 west) and the layers are those of the specification,
and ``clk`` and ``rst_n`` sit at the middle of the south edge as it requires. The layout
differs from the specification's Pin sides table in the spacing. That table gives mean
spacings of 0.9, 3.7 and 1.2 um over the whole edge, while the pin placer packed each
group into a few micrometres at 0.096 um. The SoC's wires to the block therefore
converge on short stretches of each edge (18.7 um for all of AXI, 7.7 um for APB).

The interface specification fixes some ports. ``axi_arburst``, ``axi_arsize``,
``axi_arid[3:1]``, ``axi_arlen[7:3]`` and ``pix_eye`` are constant, and ``axi_rid[3:1]``
and ``axi_rlast`` are not read. The fabric's ARLOCK, ARCACHE, ARPROT, ARQOS and ARREGION
inputs are tied at integration to the values for a plain data read.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and every crossing inside the block
goes through a two-flop synchronizer or is data held stable by one. Paths between the
two clocks are bounded to one ``clk`` period (943 ps) and have no hold check, so the SoC
needs no phase relation between them.

.. list-table:: Clocks (constraints, with the arrivals and skew of closing run r18)
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - uncertainty, setup and hold
     - mean arrival at the registers, SS, TT, FF
     - skew
   * - ``clk``
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
     - 538, 396, 317 ps
     - 136.1 ps at SS, 97.4 at TT, 95.5 at FF (target 80 ps)
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 28 ps, 8 ps
     - 228, 168, 136 ps
     - at most 30.6 ps

The arrivals are the sign-off's figures (run ``full``). The skew is from ``make skew``
in the same run, over the 24,473 ``clk`` sinks (the flops and the ten macros) and the
983 ``pclk`` sinks. Timing uses a 5% on-chip variation derate (0.95 early, 1.05 late)
and 10% on the macros.

The port budgets count from the mean arrival of the clock at the block's registers, not
from the clock pin. The SoC must therefore clock the block as a sink with the insertion
delays above, so that the block's registers and their neighbours' registers see the same
edge. The SDC models every input, ``clk`` and ``pclk`` included, as driven by a
BUFx4_ASAP7_75t_R.

The block gates its own clocks. Four root gates (grid, lane 0, lane 1, fill) and the
local gates below them use the kit's ICG, and ``scan_en`` opens all of them. No clock
needs to be stopped from outside. The full-mode and hold ECO stages split the leaf
clock nets whose slew at a register clock pin was over the ECO's bar, each with a twin
of its driver that takes part of the loads, so the final netlist has more clock buffers than the clock tree stage
placed.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer, so each domain leaves reset at the second or third rising edge of its
clock after the release. The minimum lengths come from the specification's Resets
section.

.. list-table:: Resets (specification, with the slack of closing run r18)
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - timing at the port
   * - ``rst_n``
     - ``clk``
     - 8 ``pclk`` periods (80 ns, 85 ``clk`` cycles)
     - 943 ps maximum delay, no hold check, 891.0 ps of slack at SS
   * - ``preset_n``
     - ``pclk``
     - 8 ``pclk`` periods (80 ns)
     - 10 ns maximum delay, no hold check, 9.93 ns of slack at SS

Read beats of bursts issued before a core reset cannot be told from new ones. ``rst_n``
may therefore be asserted alone only while ``IDLE`` is set, or together with the reset
of the memory fabric. ``preset_n`` must not be asserted alone while ``BUSY`` is set and
a frame is running. The interface specification's Resets section gives the sequences.
Its Reset during a handshake section also bounds ``STATUS``, which shows the reset word
within 10 ``pclk`` periods of the end of a core reset and follows the core again within
15 ``pclk`` periods of the end of an APB reset.

In ``scan_mode`` the resets bypass their synchronizers and act directly.

Port budgets
------------

Every interface was timed with the same budgets in sign-off and in the flow. The minimum
external delay is 0 at every port. The slacks are the worst at any port of the group, in
mode ``func``.

.. list-table:: Port budgets (constraints) and slack (closing run r18, sign-off)
   :header-rows: 1

   * - ports
     - clock
     - external delay, max
     - left inside
     - load on outputs
     - setup slack at SS, in and out
     - hold slack at FF, in and out
   * - ``axi_*``
     - ``clk``
     - 470 ps
     - 445 ps
     - 4 fF
     - 22.8 ps (``axi_arready``), 197.5 ps
     - 14.2 ps, 54.8 ps
   * - ``pose_*``
     - ``clk``
     - 380 ps
     - 535 ps
     - 4 fF
     - 97.2 ps (``pose_data[124]``), 303.1 ps
     - 12.8 ps, 102.9 ps
   * - ``pix_*``
     - ``clk``
     - 330 ps
     - 585 ps
     - 2 fF
     - 81.9 ps (``pix_ready``), 305.1 ps
     - 13.0 ps, 55.0 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 5,972 ps
     - 4 fF
     - 4,990.4 ps (``apb_paddr[3]``), 5,735.9 ps
     - 25.7 ps, 65.0 ps
   * - ``scan_*``
     - ``clk`` for chains 0 to 2, ``pclk`` for chain 3
     - half the period of that clock (471.5 ps or 5 ns)
     - about half the period
     - 6 fF
     - 137.9 ps (``scan_in[2]``), 323.3 ps
     - 12.4 ps, 37.6 ps

Every input is driven by a BUFx4_ASAP7_75t_R, and the loads are one BUFx4 input and the
stub to the neighbour. The specification's Drivers and loads table gives 6 fF for
``scan_*``, ``rst_n`` and ``preset_n``. The layout was built and timed with 6 fF on
``scan_out``, as the constraints and the sign-off configuration give. The resets are
inputs and take no load. A neighbour that drives through a weaker cell or a longer wire
than these takes from the slacks above. The hold slacks assume the minimum external
delay of 0, so data into the block must not change before the block's clock edge at its
mean arrival.

Outputs come straight from flops and data inputs go straight into flops. The two
exceptions are ``pix_ready`` and ``axi_arready``, which act in the same cycle on the
hold enable of their output register. No path runs combinationally from an input to an
output. The port with the least setup slack is ``axi_arready``, with 22.8 ps at SS
(164.1 ps at TT). A neighbour whose arrival exceeds its budget by more than that
slack fails there first.

Scan
----

The flops are muxed-D scan flops (SDFH), stitched into four chains after global
placement. Chains 0 to 2 shift on ``clk`` and chain 3 on ``pclk``. In the tester's shift
both clocks run at 10 ns (100 MHz) and may come from unrelated sources, since paths
between them are bounded to one period without a hold check.

The stitch orders the flops of each clock by their gated clock net, because a hop
between flops of two gated clocks sees the whole skew between them in hold. The flops of
one gated net are chained in bands 10 um high, west to east and back, from the south
edge up, and the gated nets follow each other by their centres in bands 40 um high. For
each of chains 0 to 2, the free ``clk`` flops nearest to its ``scan_in`` and
``scan_out`` pins are set aside first as the chain's first and last flop. The remaining
``clk`` flops, in the order above, are then cut into three parts of equal length, one for
each chain. Chain 3 takes the ``pclk`` flops in the same order, with no flops set aside.

.. list-table:: Scan chains of closing run r18
   :header-rows: 1

   * - chain
     - input, output
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 8,151
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 8,151
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 8,151
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 977

``scan_en`` selects the scan input of every flop and opens every clock gate through its
test enable. ``scan_mode`` is static in test and bypasses both reset synchronizers. In
functional operation both must be tied to 0. Sign-off times ``shift`` with both at 1 and
``func`` with both at 0, so the change of ``scan_en`` between shift and capture is timed
in neither mode. The flow bounded it to 10 ns. In ``shift`` the worst setup slack is
4.67 ns at SS.

Each ``scan_out`` is driven by the last flop of its chain in functional operation as
well. On chains 0 to 2 that flop is a functional flop of the grid unit without reset, so
``scan_out[0]`` to ``scan_out[2]`` are unknown after reset until the chains have been
shifted. ``scan_out[3]`` follows bit 10 of the APB read data register, which is cleared
while ``preset_n`` is low and ``pclk`` runs, and which changes with APB reads after that.
This was read from the netlist and has not been simulated. The equivalence check of
sign-off compares the layout with the RTL at ``scan_en`` = ``scan_mode`` = 0 only.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Sign-off uses the kit's
corners: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The supply
pins are M9 straps, 14 for each net, 1.6 um wide, running north to south from y = 2.151
to 203.049 um at a pitch of 21.6 um. The first ``VDD`` strap spans x = 10.56 to 12.16 um
and the first ``VSS`` strap x = 7.36 to 8.96 um. The SoC grid must connect to every
strap, since sign-off feeds each rail over all 14.

Below the pins the grid has rails on M1 and M2 along the cell rows, a mesh on M5 and M6
(0.12 and 0.288 um wide, 5.4 um pitch), and straps on M7 and M8 at 21.6 um. Over the
macros, M5 stripes at 2.7 um reach the macros' M4 supply stripes.

.. list-table:: Power at TT (make power in closing run r18)
   :header-rows: 1

   * - load
     - standard cells
     - ratio to full load
   * - full load (bench test ``workload``)
     - 43.72 mW
     - 1
   * - 90 Hz load (``load90``)
     - 23.10 mW
     - 52.8%
   * - idle (``idle``)
     - 1.94 mW
     - 4.4%

The macros count at a fixed 27 mW (3 mW for each window macro, 1.5 mW for each vertex
macro) on top of these, so full load is about 71 mW at TT by these figures. The
macro figures rest on the typical-only SRAM model and are estimates. The windows,
activity and omissions behind the three figures are given in the specification's Power
section.

The specification assumes the 27 mW of the macros, about 43 mA at 0.63 V in the macro
row, for the IR-drop analysis. The sign-off's ir check counts more for the macros, since
it adds their Liberty power at TT to the fixed figures. It runs static, with ideal
supplies at the 14 pin straps of each rail, at 0.70 V. On the r18 layout it used
95.9 mW in all, 51.26 mW of it in the macros and the rest in standard cells with
the sign-off's own activity. The worst drop was 16.0 mV (2.28%) on ``VDD`` and
14.4 mV (2.06%) on ``VSS``, against a limit of 3%. No analysis was run at 0.63 V.

Views
-----

``make views`` builds the views from ``release_setup`` into
``build/views/release_setup/``. It first checks, by the checksums in sign-off's report,
that this is the layout that sign-off judged. The views carry that
layout as it is, with the sign-off verdict ``SIGNOFF OPEN`` and any misses listed under Open at
this release. The figures below come from a run of ``make views`` at 80501e7 on that
layout, which took 13 min.

.. list-table:: Views
   :header-rows: 1

   * - file
     - view
     - built at
   * - ``bulbul_atw.gds``
     - the flow's GDS, one top cell of 305.64 x 205.2 um (the fakeram macros are
       empty cells, since the kit ships no layout for them)
     - final layout
   * - ``bulbul_atw.v``, ``bulbul_atw.pg.v``
     - final netlist without and with VDD and VSS, taps, fill and decap left out
     - final layout
   * - ``bulbul_atw.lef``
     - abstract with 488 pins on the layout's shapes (north and south on M5, west on
       M4), VDD and VSS as 14 M9 straps each, M1 to M8 obstructed over the outline
     - final layout
   * - ``bulbul_atw_func_SS.lib``, ``bulbul_atw_func_FF.lib``
     - timing models, mode ``func``, one for each corner
     - SS and FF, sign-off's SPEF
   * - ``bulbul_atw_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction (ASAP7 has one set of rules, so the three are equal)
     - SS, TT, FF
   * - ``bulbul_atw_func.sdc``, ``bulbul_atw_shift.sdc``
     - the functional and shift constraints as sign-off applies them, in ps and fF,
       clocks propagated, with the drivers and loads of the Port timing section
     - both modes

Each view is read back before the target ends. The LEF is read with the technology LEF
alone and has 488 pins. sta reads both netlists against the SS libraries (486 and 488
ports, 147,616 and 147,616 instances), reads both Liberty models with the supplies as
``pg_pin``, and reads each SDC against the netlist without a warning and with a clean
``check_setup``. The target fails on a missing input, on a layout other than the one
sign-off judged, or on a view that is not written, empty or fails its check.

Note the following when using the models:

* They are written from an SDC without ``set_driving_cell``, so the delay of the
  top's own driver on each input must be added in the top's timing. How much this adds
  has not been measured on the r18 layout.
* They hold no derate, no clock uncertainty and no power data, and their setup and
  hold values are scalars at an ideal input transition, so the top applies its own
  margins. There is no shift-mode model.
* Every clock-to-output arc at FF is 0.55 to 0.64 of the one at SS (148 arcs). The
  latest ``clk`` insertion is 623 ps at SS and 385 ps at FF.
* The fakeram macros have only a typical Liberty view at every corner. Their 10%
  derate is in the SDC, not in the models.

Open at this release
--------------------

The sign-off of the r18 layout ended ``SIGNOFF OPEN`` with 27 checks passed. Only
``SIGNOFF PASS`` counts as signed off. Checks that did not pass:

* The rtl check is open. Four of its 1,262 macro inputs have no match in the RTL,
  bits 46 and 47 of the write data of both vertex stores, and 2,158 of 25,607
  registers differ (see below).

Setup, hold, slew, capacitance and clock-pin slew pass at every corner.

The figures that the SoC depends on most are collected below, whether their checks
passed or not.

.. list-table:: Sign-off figures of closing run r18
   :header-rows: 1

   * - check
     - limit
     - worst
     - endpoints or pins over the limit
   * - setup, ``func``, SS
     - 0
     - 22.8 ps
     - 0
   * - setup, ``func``, TT
     - 0
     - 164.1 ps
     - 0
   * - setup, ``func``, FF
     - 0
     - 235.5 ps
     - 0
   * - hold, both modes, SS
     - 0
     - 9.9 ps
     - 0
   * - hold, both modes, TT
     - 0
     - 11.6 ps
     - 0
   * - hold, both modes, FF
     - 0
     - 3.8 ps
     - 0
   * - clock-pin slew, TT (25,446 flop clock pins)
     - 60 ps
     - 47.4 ps
     - 0
   * - slew, SS
     - 320 ps
     - 267.3 ps
     - 0
   * - slew, TT
     - 320 ps
     - 243.7 ps
     - 0
   * - slew, FF
     - 320 ps
     - 254.6 ps
     - 0
   * - capacitance, every mode and corner
     - the pin's Liberty limit
     -
     - 0
   * - clock skew, ``clk`` (the project's own target)
     - 80 ps
     - 136.1 ps at SS, 97.4 at TT, 95.5 at FF
     -

The rtl check compares the next state of every register of the layout with the RTL. On
the r18 layout it reports that the next states of 2,158 of 25,607 registers differ from the RTL, and that 581 registers of the RTL and 442 of the final netlist have no partner. Most
of the registers it names are the two filters' carry and candidate words, which
synthesis packs side by side and merges, so the check pairs them with other RTL bits.
The four macro inputs are fed by one register that synthesis made of three equal
write-data bits (bits 2:0 of the seam weight are always equal), which the check pairs
with the RTL's bit 48 alone. No separate proof covers those registers or the four
macro inputs yet. The equiv check,
which compares the layout's netlist with the synthesized one, and the gate-level runs
of the bench pass on the same layout.

The record check compares a run with the figures recorded in ``runs/signoff.csv``, and
says nothing further about the block. This run wrote its own figures there with
``--record`` in place of those of closing run r15, so it reports nothing, since it did not compare (23 figures were written to runs/signoff.csv, not compared). The sign-off's DRC deck reports no violation in the 131 of the die's 651 windows it ran (64,259 markers in 19 rules that stock blocks break too are not judged).

Hold was repaired after routing by the full-mode and hold stages, and setup by the two
threshold-voltage stages, so the figures above are those left after every ECO stage of
``make signoff``. ``scan_out[0]`` to ``scan_out[2]`` are unknown after reset, as
described under Scan.
