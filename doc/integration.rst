Bulbul-ATW integration notes
============================

``bulbul_atw`` is one flat ASAP7 block with ten SRAM macros (eight fakeram_256x128 for
the source windows, two fakeram_256x64 for the vertex stores) and 146,969 placed cells.
It runs on ``clk`` at 943 ps and on the APB clock ``pclk`` at 10 ns, in two modes:
``func`` and ``shift``, the scan shift at 100 MHz. These notes give what the SoC needs
to place, connect, clock, reset and power it. Ports and registers are defined in the
Bulbul-ATW interface specification, and the budgets below are derived in the
specification's Port timing section.

Unless a table or paragraph says otherwise, every figure comes from the release 1.0
run, ``make signoff`` at bad1970 from an empty build folder, recorded as "Release 1.0
run: make signoff from an empty build folder". Its layout is variant ``release_eco``,
the routed layout after a threshold-voltage ECO of 114 swaps, with results
``6_final.odb``, ``.def``, ``.v``, ``.gds`` and ``.spef``. Timing and IR figures come
from the whole sign-off run on that layout (run ``full``), and the skew, scan, power and
design figures from the project's own checks that ``make signoff`` runs beside it.
Constraint values are those of the functional and shift constraints at bad1970. They
differ from those of the earlier release layout (threshold-voltage ECO at 6a5085a, the
basis of earlier issues of these notes) only in the 6 fF load on ``scan_out``, which
was 4 fF.

Outline
-------

The die is 305.64 x 205.20 um (62,717 um2, against the specification's limit of 62,720
um2), with the origin at the south-west corner. The core is inset 2.16 um on every side
(301.32 x 200.88 um). Cells and macros fill 58.8% of the core, fill cells left out
(``make design-figures`` in the release 1.0 run).

The ten macros stand in one row across the core, from y = 77.76 to 163.92 um, and block
M1 to M4 there. The two vertex stores are stacked at the west end of the row with a gap
of 2.16 um between them, so the row reaches 2.16 um higher than in the earlier release
layout, where they abutted. Signals are routed on M2 to M7 only, and M8 and M9 carry the
block's power straps.

Pin map
-------

Every signal pin is a 0.024 x 0.084 um shape on M5 at the north and south edges, and a
0.084 x 0.024 um shape on M4 at the west edge, reaching 0.084 um in from the die edge.
The east edge has no pins. Positions are x on the north and south edges and y on the
west edge, from the die origin.

.. list-table:: Pins of the release 1.0 run (6_final.def)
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

Within each group the pins stand in bus order at a pitch of 0.096 um. Every signal and
supply pin has the same layer, shape and position as in the earlier release layout. The
pin counts per edge (279 north, 67 south, 140 west) and the layers are those of the
specification, and ``clk`` and ``rst_n`` sit at the middle of the south edge as it
requires. The layout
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

.. list-table:: Clocks (constraints; arrivals and skew of the release 1.0 run)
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
     - 523, 388, 313 ps
     - 114.2 ps at SS, 107.5 at TT, 109.9 at FF (target 80 ps)
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 28 ps, 8 ps
     - 234, 172, 139 ps
     - at most 43.7 ps (at SS)

The arrivals are the sign-off's figures (run ``full``). The skew is from ``make skew``
in the same run, over the 24,220 ``clk`` and 983 ``pclk`` sinks. Timing uses a 5%
on-chip variation derate (0.95 early, 1.05 late) and 10% on the macros.

The port budgets count from the mean arrival of the clock at the block's registers, not
from the clock pin. The SoC must therefore clock the block as a sink with the insertion
delays above, so that the block's registers and their neighbours' registers see the same
edge. The SDC models every input, ``clk`` and ``pclk`` included, as driven by a
BUFx4_ASAP7_75t_R.

The block gates its own clocks. Four root gates (grid, lane 0, lane 1, fill) and the
local gates below them use the kit's ICG, and ``scan_en`` opens all of them. No clock
needs to be stopped from outside.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer, so each domain leaves reset at the second or third rising edge of its
clock after the release. The minimum lengths come from the specification's Resets
section.

.. list-table:: Resets (specification; slack of the release 1.0 run)
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - timing at the port
   * - ``rst_n``
     - ``clk``
     - 8 ``pclk`` periods (80 ns, 85 ``clk`` cycles)
     - 943 ps maximum delay, no hold check, 901 ps of slack at SS
   * - ``preset_n``
     - ``pclk``
     - 8 ``pclk`` periods (80 ns)
     - 10 ns maximum delay, no hold check, 9.92 ns of slack at SS

Read beats of bursts issued before a core reset cannot be told from new ones. ``rst_n``
may therefore be asserted alone only while ``IDLE`` is set, or together with the reset
of the memory fabric. ``preset_n`` must not be asserted alone while ``BUSY`` is set and
a frame is running. The interface specification's Resets section gives the sequences.

In ``scan_mode`` the resets bypass their synchronizers and act directly.

Port budgets
------------

Every interface was timed with the same budgets in sign-off and in the flow. The minimum
external delay is 0 at every port. The slacks are the worst at any port of the group, in
mode ``func``.

.. list-table:: Port budgets (constraints) and slack (release 1.0 run, sign-off)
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
     - 0.2 ps (``axi_arready``), 197.8 ps
     - 19.5 ps, 50.5 ps
   * - ``pose_*``
     - ``clk``
     - 380 ps
     - 535 ps
     - 4 fF
     - 87.3 ps (``pose_data[69]``), 389.2 ps
     - 26.0 ps, 63.8 ps
   * - ``pix_*``
     - ``clk``
     - 330 ps
     - 585 ps
     - 2 fF
     - 85.9 ps (``pix_ready``), 323.6 ps
     - 31.6 ps, 48.7 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 5,972 ps
     - 4 fF
     - 4,809 ps, 5,708 ps
     - 36.4 ps, 57.0 ps
   * - ``scan_*``
     - ``clk`` for chains 0 to 2, ``pclk`` for chain 3
     - half the period of that clock (471.5 ps or 5 ns)
     - about half the period
     - 6 fF
     - 90.4 ps, 311.4 ps
     - 9.4 ps (``scan_in[3]``), 43.3 ps

Every input is driven by a BUFx4_ASAP7_75t_R, and the loads are one BUFx4 input and the
stub to the neighbour. The specification's Drivers and loads table gives 6 fF for
``scan_*``, ``rst_n`` and ``preset_n``. The release 1.0 layout was built and timed
with 6 fF on ``scan_out``, as the constraints and the sign-off configuration now give.
The resets are inputs and take no load. A neighbour that drives through a weaker cell or
a longer wire than these takes from the slacks above. The hold slacks assume the minimum
external delay of 0, so data into the block must not change before the block's clock
edge at its mean arrival.

Outputs come straight from flops and data inputs go straight into flops. The two
exceptions are ``pix_ready`` and ``axi_arready``, which act in the same cycle on the
hold enable of their output register. No path runs combinationally from an input to an
output. ``axi_arready`` has the least setup slack of any port, 0.2 ps at SS (136 ps at
TT), so its 470 ps budget must be met exactly. An arrival later than that fails there
first.

Scan
----

The flops are muxed-D scan flops (SDFH), stitched by location after global placement
into four chains. Chains 0 to 2 shift on ``clk`` and chain 3 on ``pclk``. In the
tester's shift both clocks run at 10 ns (100 MHz) and may come from unrelated sources,
since paths between them are bounded to one period without a hold check.

.. list-table:: Scan chains (make scan-flush in the release 1.0 run)
   :header-rows: 1

   * - chain
     - input, output
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 8,067
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 8,067
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 8,066
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 977

``scan_en`` selects the scan input of every flop and opens every clock gate through its
test enable. ``scan_mode`` is static in test and bypasses both reset synchronizers. In
functional operation both must be tied to 0. Sign-off times ``shift`` with both at 1 and
``func`` with both at 0, so the change of ``scan_en`` between shift and capture is timed
in neither mode. The flow bounded it to 10 ns. In ``shift`` the worst setup slack is
4.62 ns at SS.

Each ``scan_out`` follows the last flop of its chain, a functional flop without reset,
so its value after reset is unknown until the chain has been shifted. The equivalence
check of sign-off compared the layout with the RTL at ``scan_en`` = ``scan_mode`` = 0
only.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Sign-off used the kit's
corners: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The supply
pins are M9 straps, 14 for each net, 1.6 um wide, running north to south from y = 2.151
to 203.049 um at a pitch of 21.6 um. The first ``VDD`` strap spans x = 10.56 to 12.16 um
and the first ``VSS`` strap x = 7.36 to 8.96 um. The SoC grid must connect to every
strap, since sign-off fed each rail over all 14.

Below the pins the grid has rails on M1 and M2 along the cell rows, a mesh on M5 and M6
(0.12 and 0.288 um wide, 5.4 um pitch), and straps on M7 and M8 at 21.6 um. Over the
macros, M5 stripes at 2.7 um reach the macros' M4 supply stripes.

.. list-table:: Power at TT (make power in the release 1.0 run)
   :header-rows: 1

   * - load
     - standard cells
     - ratio to full load
   * - full load (bench test ``workload``)
     - 44.20 mW
     - 1
   * - 90 Hz load (``load90``)
     - 23.36 mW
     - 52.9%
   * - idle (``idle``)
     - 1.83 mW
     - 4.1%

The macros count at a fixed 27 mW (3 mW for each window macro, 1.5 mW for each vertex
macro) on top of these, so full load is about 71 mW at TT by these figures. The macro
figures rest on the typical-only SRAM model and are estimates. The windows, activity and
omissions behind the three figures are given in the specification's Power section.

The specification assumes the 27 mW of the macros, about 43 mA at 0.63 V in the macro
row, for the IR-drop analysis. The sign-off's ir check in the release 1.0 run used more
than that. It ran static, with ideal supplies at the 14 pin straps of each rail, at 0.70
V with 96.4 mW in all: 45.15 mW of standard cells from its own activity and 51.28 mW of
macros (6.0 mW for each window macro and 1.64 mW for each vertex macro, the macros'
Liberty power at TT added to the fixed figures). The worst drop was 12.5 mV (1.78%) on
``VDD`` and 11.8 mV (1.69%) on ``VSS``, within the 3% limit. No analysis was run at 0.63
V.

Views
-----

``make views`` builds the views from ``release_eco``, the routed layout of the release
1.0 run (commit bad1970), into ``build/views/release_eco/``. It first checks that this
is the layout that sign-off judged, by the checksums in sign-off's report. The layout is
not signed off, and the views carry its open misses inside the block (setup -62.5 ps at
SS and hold -19.2 ps at FF). The figures below come from a run of ``make views`` at
759999d on that layout, after the release 1.0 run (16 min on two threads). It passed,
and 759999d differs from bad1970 only in the sign-off's pending rows.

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
     - timing models, mode ``func``, one session a corner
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
ports, 146,979 instances each), reads both Liberty models with the supplies as
``pg_pin``, and reads each SDC against the netlist without a warning and with a clean
``check_setup``. The target fails on a missing input, on a layout other than the one
sign-off judged, or on a view that is not written, empty or fails its check.

Note the following when using the models:

* They are written from an SDC without ``set_driving_cell``. With the driver left in,
  every clock arc grew by about 32 ps at SS on the earlier release layout. That
  comparison needs a model built with the driver and was not repeated on the release
  1.0 layout.
* They hold no derate, no clock uncertainty and no power data, and their setup and
  hold values are scalars at an ideal input transition, so the top applies its own
  margins. There is no shift-mode model.
* Every clock-to-output arc at FF is 0.54 to 0.62 of the one at SS (148 arcs). The
  latest ``clk`` insertion is 606 ps at SS and 398 ps at FF.
* The fakeram macros have only a typical Liberty view at every corner. Their 10%
  derate is in the SDC, not in the models.

Open at this release
--------------------

The release 1.0 layout is not signed off. Its sign-off ended ``SIGNOFF FAIL``, with 24
checks passed, the record check failed and four checks open under their pending rows:

* Setup misses by 62.5 ps at SS on 3 of 52,029 endpoints (76 ps in all), inside lane 1
  (the window's ``lookup_request`` into its hit register). TT and FF pass, with 136 and
  209 ps. No port path fails, but ``axi_arready`` keeps only 0.2 ps at SS.
* Hold misses by 19.2 ps at FF on 70 endpoints, by 12.1 ps at SS on 11 and by 10.2 ps
  at TT on 3, in both modes. The paths run from the fill buffers into the window banks'
  write registers, and from window row state into a neighbour's scan input. No hold
  repair runs after routing.
* 311 of the 25,193 clock pins, in lane 1's fill-buffer entries, have a slew of up to
  150.4 ps at TT, against 60 ps.
* 526 pins exceed the 320 ps slew limit at SS, and 35 at TT and at FF. The worst is
  578.6 ps at SS, followed by the scan-enable pins of lane 1's window rows. No pin
  exceeds its capacitance limit.
* The rtl check finds that the next states of 518 of 25,959 registers differ from the
  RTL, and 5 RTL registers without a partner. Most are the two filters' carry and
  candidate words, which synthesis packed side by side and merged, so the check pairs
  them with other RTL bits. Every output, clock, reset and macro input was proved equal
  to the RTL, but no separate proof covers those registers.
* The record check compares the run with the figures recorded for the earlier release
  layout. It failed on the setup slack (-62.5 ps against -37.9 ps) and on the excepted
  endpoints (6,152 against 6,150), and says nothing further about the block.

The clock tree also misses the project's 80 ps skew target (114.2 ps at SS), and
``scan_out`` is unknown after reset, as above. The M4 spacing violation of the earlier
layout is gone, since the vertex stores no longer abut. The router reports no violation,
and the sign-off's DRC deck found none in the 131 of 651 windows it ran. The timing and
electrical misses wait for a post-route ECO that adds and sizes cells and reroutes the
changed nets (``make eco`` in its full mode), which has not run on the release 1.0
layout. That ECO places no pins and keeps the outline, but the layout it writes will
need its own figures.
