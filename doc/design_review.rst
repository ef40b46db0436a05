Bulbul-ATW design review
========================

The architecture plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. The specification fixed the faults found and
then changed the architecture in three places, and the changed design was reviewed in
the same way. Each row names the failing case, its severity, the fix or the reason for
none, and the testbench run (``+test=NAME``) or sign-off check that covers it.

Architecture plan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 33 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With ``pix_valid`` high, a registered ``pix_ready`` reaches the output register
       a cycle late, so the pixel is dropped or sent twice. Sending only every other
       cycle halves the rate. ``axi_arready`` repeats a burst in the same way, and a
       late ``pose_ready`` or ``axi_rready`` accepts a transfer with no room.
     - serious
     - ``pix_ready`` and ``axi_arready`` drive the hold enable of their output
       registers directly, with 585 ps and 445 ps left after the port budgets.
       ``pose_ready`` and ``axi_rready`` fall while room remains for the transfers in
       flight, and the pose input has two entries.
     - ``backpressure``
   * - R2
     - Four beats arrive while the oldest waits for its bank, and the registered
       ``axi_rready`` falls too late, so two are lost and their pair later reads as
       valid. An in-order drain also writes only 0.25 beat a cycle against the 0.31
       that a full-resolution tile needs.
     - serious
     - Six fill-buffer entries per eye, ``axi_rready`` low below three free entries,
       and any beat whose bank is free is written.
     - ``fillrate``
   * - R3
     - A 1 degree roll or a 3% scale gives a 34-pixel footprint row starting at offset
       31, which spans three aligned 32-pixel segments. The third maps onto the
       first's words, so the engine hangs or reads a wrong pixel.
     - serious
     - Bursts start at the footprint's first word pair and slot state is kept per word
       pair, so any footprint row of up to eight word pairs fits.
     - ``offsets``
   * - R4
     - With valid bits alone, the last tile of a tile row and the first tile of the
       next map onto the same window words 640 pixels apart, and the new tile hits on
       the old data at the panel's left edge.
     - serious
     - A tag per slot, later replaced by owner bits (change A below).
     - ``alias``
   * - R5
     - A synchronous reset does not reach registers behind a closed clock gate, so old
       valid bits survive into the next frame. Reads in flight return after the reset
       into the first new burst's slot.
     - serious
     - The synchronized reset forces every clock gate open and has a minimum length.
       ``rst_n`` is asserted alone only after ``STOP`` has drained the engine, or
       together with the fabric's reset.
     - ``resets``
   * - R6
     - A held-register write that waits with ``apb_pready`` low until the next frame
       start stalls APB for up to 11.1 ms, and for ever with no pose, with the engine
       disabled or with the core in reset. ``ENABLE`` itself needed a commit.
     - serious
     - A commit applies at the next frame start, or at once with no frame running.
       ``apb_pready`` never waits on the core, a held-register write while ``BUSY``
       gets ``PSLVERR``, and ``ENABLE`` and ``STOP`` cross on their own synchronizers.
     - ``commit``
   * - R7
     - With a 100 degree field of view and a 2 degree yaw, the panel's left edge maps
       to u = -95, a valid quarter-level vertex. Edge pixels read another layer, and
       the first burst of the top row starts before the layer.
     - serious
     - Pixels and footprints are clamped to its level's rectangle, and tiles wholly
       outside output the border colour without fetching.
     - ``limits``
   * - R8
     - Vertex column 80 has no tile 80, so it is never freed, row t + 2 never completes
       and tile (t + 1, 79) stalls or reads a stale corner.
     - serious
     - A vertex is freed after its last user, which is tile 79 for column 80.
     - ``fullwidth``
   * - R9
     - Four corner reads from the single-port vertex SRAM and the tile setup cost about
       six cycles a tile, 99.4% of peak.
     - minor
     - The next tile's right-hand corners are read during the current tile.
     - ``workload`` (throughput figure)
   * - R10
     - One lane peaks at 1.06 Gpixel/s, below the 1.18 Gpixel/s of the 90 Hz load.
     - minor
     - No hardware fix. The one-lane option is not built (change C below).
     - none
   * - R11
     - The AXI output budget seemed to leave 300 ps for the insertion delay of a
       root-gated clock tree.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers, so the
       insertion delay cancels. The port registers must sit within the sign-off window
       of that mean.
     - sign-off port timing

Specification changes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - id
     - change
     - reason
     - review and coverage
   * - A
     - Per-slot tags are replaced by owner bits per tile parity together with the two
       live footprints, so the tag is implied.
     - At most two tiles are live in an eye and each footprint fits the window, so a
       slot owned by a live tile holds exactly one row and word pair of that footprint.
       This removes the tag storage and the tag compare from the hit check.
     - S1, S3 and S4 below, ``limits``, ``alias`` and ``commit``
   * - B
     - The two-entry output skid is replaced by a 16-entry output buffer with issue
       credits, so stages after the hit check never stall.
     - A stall behind the SRAM read would need a hold register on the macro output,
       because the read data is lost at the next clock edge without a read. The 11
       pixels in flight always find room, so the peak rate is kept with ``pix_ready``
       high.
     - ``workload`` for the peak rate, ``backpressure`` for each pixel leaving once
   * - C
     - ``LANES`` = 1 is not built.
     - One lane cannot carry the 90 Hz load (R10), so it would not meet the frame rate
       in any case.
     - none, the RTL refuses any other value
   * - D
     - The hit check gets a stage of its own. Its result is registered, and a pixel
       issues to the bank registers from that register, so the pixel path has 15 of
       its 18 cycles.
     - The slot lookup, the AND of both eyes' hits and the issue into the bank
       registers took about 2.1 ns at placement. A waiting pixel's hit never falls
       back to a miss, because the slots of its own tile are neither reassigned nor
       released before it passes, so one cycle of age in the slot state is safe.
     - ``workload`` still gives 2000 pixels per 1000 cycles; an assertion in the
       window checks that a registered hit still hits on the current state

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 33 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A tile footprint wider or taller than the window needs two contents in one
       slot, so the predictor waits for ever and the engine hangs. This bears on
       change A, whose implied tag needs every live footprint to fit.
     - serious
     - The tile setup tries the coarser levels in turn and makes the tile a border
       tile if none fits.
     - ``limits``
   * - S2
     - A tile with some invalid corners (a ray behind the eye) has no defined
       interpolation across it.
     - serious
     - Any invalid corner makes the tile a border tile.
     - ``limits``
   * - S3
     - A burst returns late, after its slot has been released and assigned to another
       pair, and marks the slot valid with the old pair's data (change A).
     - serious
     - The pending bits block reassignment of a slot until both its words are written.
     - ``alias`` with late bursts
   * - S4
     - Window data from an earlier frame matches a live footprint of the new frame and
       hits (change A).
     - serious
     - At each frame start, after the drain, every valid, pending and owner bit is
       cleared.
     - ``commit``
   * - S5
     - A core reset of six ``clk`` cycles, enough for the synchronizer, the gate
       latches and two edges, ends while the APB side still acknowledges the status
       transfer from before the reset. The core can take that acknowledge for its next
       transfer, and ``STATUS`` then keeps a stale word.
     - serious
     - The minimum core reset is 8 ``pclk`` periods, and the handshake synchronizers
       have no reset, so they follow the other side during the reset.
     - ``resets``

Clock trunk
-----------

The designed trunk of the specification's Clocks and gating section (root gates at
their sinks, a buffered trunk from the port, four ungated taps, trunk trim ahead of the
balance step) was reviewed from the requirements and the written plan alone, before it
was built, by working cases through it and recomputing its delays from the SS, TT and
FF Liberty. The rows give the case, our answer and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 33 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - A register at 420 to 460 ps of insertion launching to an AXI output leaves no
       room for the 470 ps output budget.
     - none
     - The port delays count from the tree's mean arrival, because the SDC is read
       again once the tree is built (the specification's Port timing section), so the
       insertion is not spent twice. Port registers stay inside the sign-off window
       around the mean.
     - sign-off ``timing`` and the port-register skew items
   * - T2
     - The skew budget leaves only 5 ps for the group means once the 30 ps macro lead,
       the balance tolerance and a 40 ps routed error are taken out.
     - serious
     - Kept the 30 ps lead, since about 2,000 macro inputs would otherwise need a
       second hold buffer each. The trunk trim and the balance step aim at one target,
       and the routed skew is measured at every corner.
     - ``make skew``, sign-off ``timing`` hold at FF
   * - T3
     - Branches share only the port driver, so OCV acts on the whole insertion, and a
       scan shift hop between two root branches can miss hold at FF.
     - moderate
     - Hold is repaired at both corners with ``scan_en`` left free, so shift paths are
       repaired too.
     - sign-off ``timing`` hold at FF in mode ``shift``, ``make scan-flush``
   * - T4
     - The balance step could hang a late local gate of the fill subtree on the
       ungated tree, which keeps clocking it in idle.
     - none
     - A late group climbs only through buffers, and a root gate's output net is
       driven by the gate, so a group never leaves its root gate's subtree.
     - sign-off ``equiv``, ``make power`` idle figure
   * - T5
     - Registers with a synchronous reset below a closed root gate see no edge in
       reset.
     - none
     - Every gate is held open while its domain's synchronized reset is asserted (the
       specification's Resets section).
     - ``make reset-xcheck``, ``resets``
   * - T6
     - The vertex stores' gates drive 25 fF macro clock pins and about 40 um of wire
       from an ICGx1, 454 ps of slew at SS.
     - moderate
     - Each such gate stands beside its macro's clock pin and drives it through a
       BUFx12f, outside the tree builder's nets.
     - sign-off ``timing`` slew items
   * - T7
     - A trunk buffer placed on its L path can fall inside a macro, and legalization
       then moves it far away.
     - minor
     - Trunk cells that fall inside a macro or its halo are moved to the nearest point
       outside first. The wires may cross the macros on M5 and above.
     - trunk report of the clock tree stage
   * - T8
     - The ungated branch's loads form far groups, so one tap at their centroid reaches
       the output buffer's slot gates over about 230 um.
     - minor
     - Four ungated taps, one for each cluster found by k-means, each on its own
       branch.
     - arrival report of the balance step, hold at FF
   * - T9
     - A BUFx2 step of 20 to 27 ps leaves each branch up to about 12 ps off the target.
     - minor
     - The balance step trims the groups afterwards with its own chains.
     - trunk and balance reports of the clock tree stage
