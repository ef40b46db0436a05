Bulbul-ATW specification
========================

Bulbul-ATW is the asynchronous-timewarp engine of a headset display SoC. Late in each
frame it takes the newest head pose and resamples the two packed, foveated eye buffers
onto the panel grid. It is one flat ASAP7 block, ``bulbul_atw``, closed at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C, with ten SRAM macros and two pixel lanes, one per eye.

This note is the specification. The reference model in ``model/`` implements every
number below bit for bit, and the testbench compares the RTL against it.

Top level
---------

The planned size is about 140,000 standard cells. The first synthesis gave 131,000 cells,
and later RTL between 130,000 and 141,000, far above the first estimate of 50,000,
because each source window keeps 512 slot states in flops and each filter has twelve
exact multipliers. One lane fewer would save about 20,000 cells and miss the 90 Hz
load.

The size parameter ``LANES`` is the number of pixel lanes. It is 2, one lane per eye.
The RTL elaborates only ``LANES`` = 2. With one lane the peak rate of 1.06 Gpixel/s is
below the 1.18 Gpixel/s of two 2560x2560 eyes at 90 Hz, so that fallback was not built.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - core clock, 943 ps
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a two-flop
       synchronizer
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``preset_n``
     - APB reset, active low, handled like ``rst_n`` on ``pclk``

Every register outside the two reset synchronizers uses a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. Ports are listed in the interface
specification.

Frame flow
----------

A frame starts when a pose is pending, the ``ENABLE`` bit is set and ``STOP`` is clear.
The engine first waits until every earlier read has returned and been written, then
applies a pending configuration commit, takes the newest pose, clears every window slot
and starts the pose and grid unit.

The panel is processed in 32x32-pixel tiles, row-major, and in row-major order inside a
tile. ``TILES_X`` and ``TILES_Y`` (1 to 80 each) set the panel size. Both lanes work in
lockstep on the same tile position, lane 0 on eye 0 and lane 1 on eye 1, and share one
handshake at the output. A frame ends when the last pixel of tile (``TILES_Y`` - 1,
``TILES_X`` - 1) has been accepted at the output.

.. list-table:: Rates
   :header-rows: 1

   * - figure
     - value
   * - peak rate
     - 2 lanes x 1.06 GHz = 2.12 Gpixel/s
   * - 90 Hz load
     - 2 x 2560 x 2560 x 90 = 1.18 Gpixel/s, 55.6% of peak
   * - one tile
     - 1,024 cycles
   * - one tile row of 80 tiles
     - 81,920 cycles
   * - one 2560x2560 frame at peak
     - 6.55 M cycles, 6.18 ms of the 11.1 ms frame period

We define the 90 Hz load as bursts at the peak rate for 55.6% of the time and idle for
the rest, because the engine works late in each frame and then waits for the next pose.

Arithmetic
----------

All values are two's complement integers with an implied binary point. ``>>>`` is an
arithmetic shift right (floor), and ``floor(a/b)`` is the exact floor of the quotient.

Rotation matrix
~~~~~~~~~~~~~~~

The pose word carries a unit quaternion (w, x, y, z), each Q1.15. The nine products
``p_ab = a*b`` are exact 32-bit values in units of 2^-30. With ``ONE`` = 2^30:

.. list-table::
   :header-rows: 1

   * - entry
     - value
   * - R00, R11, R22
     - ``(ONE - 2*(p_yy + p_zz)) >>> 15``, ``(ONE - 2*(p_xx + p_zz)) >>> 15``,
       ``(ONE - 2*(p_xx + p_yy)) >>> 15``
   * - R01, R10
     - ``(2*(p_xy - p_wz)) >>> 15``, ``(2*(p_xy + p_wz)) >>> 15``
   * - R02, R20
     - ``(2*(p_xz + p_wy)) >>> 15``, ``(2*(p_xz - p_wy)) >>> 15``
   * - R12, R21
     - ``(2*(p_yz - p_wx)) >>> 15``, ``(2*(p_yz + p_wx)) >>> 15``

Each entry keeps the low 18 bits (Q2.15), one integer bit more than Q1.15 because an
entry can equal 1.0. A unit quaternion never wraps. One multiply-accumulate unit forms
each entry from its two products in a carry-save accumulator, 18 products in sequence,
and the same unit forms M and C below. Only bits 32 to 15 of each matrix sum reach an
entry, so any intermediate width of at least 33 bits gives the same entries. M is exact
in 30 bits, and C, A and B are exact before the 40-bit wrap.

Ray vectors
~~~~~~~~~~~

The focal length of the eye buffer ``EYE_FOCAL`` (U12.4) is folded into the first two
rows, so that the vertex loop needs adders only:

* ``M0j = (R0j * EYE_FOCAL) >>> 4`` and ``M1j = (R1j * EYE_FOCAL) >>> 4``, units 2^-15
* ``M2j = R2j``, units 2^-15

The panel ray of pixel (0, 0) is ``c = (-PANEL_CX, -PANEL_CY, PANEL_FOCAL)`` in U12.4.
Per eye, in units of 2^-8 and 40 bits wide:

* ``C_k = (M_k0*c_0 + M_k1*c_1 + M_k2*c_2) >>> 11``
* ``A_k = M_k0 >>> 2`` (the step of 32 panel pixels in x)
* ``B_k = M_k1 >>> 2`` (the step of 32 panel pixels in y)

The ray of vertex (i, j), at panel pixel (32i, 32j), is ``P = C + i*A + j*B``, formed
by repeated addition with 40-bit wrap. The vertex grid has ``TILES_X`` + 1 columns and
``TILES_Y`` + 1 rows.

Projective divide
~~~~~~~~~~~~~~~~~

With ``Z = P_2``, a vertex is valid only if ``Z > DEPTH_MIN`` (``DEPTH_MIN`` unsigned,
units 2^-8). Each vertex then needs two quotients, ``qx = floor(256*P_0/Z)`` and
``qy = floor(256*P_1/Z)``, in units of 2^-8 pixel. A quotient is in range if
``-2^21*Z <= 256*N < 2^21*Z``, where N is its dividend. The divider checks this bound
before it starts and returns an overflow flag instead of a quotient otherwise. The depth test
compares the signed Z with the unsigned ``DEPTH_MIN`` as integers, so a negative Z always
fails.

The divider is an iterative radix-4 SRT divider with the digit set -2 to 2 (the SRT
divider reference, section 3.1.3). It normalizes Z by its leading zeros into
d in [1/2, 1), shifts the dividend alike, and runs 11 digit steps
``w[j+1] = 4*w[j] - q[j+1]*d`` on a non-redundant partial remainder. The quotient digit
comes from a selection table indexed by the four most significant bits of d (b = 8 to
15) and the six most significant bits of 4*w (P, in units of 1/8, -32 to 31). The digits
are converted on the fly into the quotient and the quotient less one, and the second is
taken when the last remainder is negative, so the result is the exact floor. A step takes
two cycles, and the steps of qx and qy alternate on the same divisor, so both quotients
of a vertex are ready 28 cycles after the start.

The table in the reference prints q = -1 for b = 11, P from 2 to 8, where the digit must
be +1. We therefore use our own table, computed from the containment condition: digit k
is allowed at (b, P) if ``(k - 2/3)*d <= 4*w <= (k + 2/3)*d`` for every d in
[b/16, (b+1)/16) and every 4w in [P/8, (P+1)/8). Among the allowed digits the table
takes the one nearest zero. The model checks the whole table for containment and for
continuity (every P that a bounded remainder can reach has a digit), and shows that the
printed table fails the check. The containment condition is applied to the part
of each cell that a bounded remainder can reach, where |4w| <= (8/3)d, because over the
whole cell the two outermost reachable values of P on each side of every b have no
allowed digit. Cells that no bounded remainder can reach are never selected and hold
digit 0. Where the printed table lists two digits for one P, the check requires both to
meet the containment condition, because the hardware may choose either.

With Z of n bits, d = Z/2^n and w[0] = 256*N/(2^n*4^11), so |w[0]| <= d/2 for every
quotient in range. Before the final step the digit sum can equal 2^21, so it is held in
23 bits, or the quotient is formed modulo 2^22.

Eye-buffer coordinates
~~~~~~~~~~~~~~~~~~~~~~

``u = EYE_CX + qx`` and ``v = EYE_CY + qy``, both signed 13.8 (22 bits). A vertex is
invalid if Z fails the depth test, a quotient overflows, or a sum leaves
[-2^21, 2^21). ``ui = u >>> 8`` and ``vi = v >>> 8`` are its integer pixel positions.

Density levels and seam weight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level L (0 full, 1 half, 2 quarter) covers the eye-buffer rectangle
``[OX_L, OX_L + (W_L << L)) x [OY_L, OY_L + (H_L << L))`` in full-resolution pixels,
where ``W_L`` and ``H_L`` are the layer's size in its own pixels. The quarter layer
covers the whole eye buffer. A valid vertex has level 0 if (ui, vi) lies in rectangle
0, else level 1 if it lies in rectangle 1, else level 2. An invalid vertex has level 3. ui and vi are signed and are compared with the unsigned
origins and rectangle edges as integers. ``W_L`` and ``H_L`` must be at least 1.

For level 0 and 1 the seam distance is
``d = min(ui - OX_L, OX_L + (W_L << L) - 1 - ui, vi - OY_L, OY_L + (H_L << L) - 1 - vi)``
and the seam weight is ``s = max(0, 255 - 8*d)``. Level 2 and invalid vertices have
``s = 0``.

.. list-table:: Vertex record (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 21:0
     - u, signed 13.8
   * - 43:22
     - v, signed 13.8
   * - 45:44
     - level (3 invalid)
   * - 53:46
     - seam weight s
   * - 63:54
     - zero

An invalid vertex stores u = v = s = 0.

Tile decision
~~~~~~~~~~~~~

Tile (t, c) of an eye has the corners V00 = vertex (c, t), V10 = (c+1, t),
V01 = (c, t+1) and V11 = (c+1, t+1). The tile decision is made once, by the tile setup
of its lane, and is sent to both the predictor and the interpolator. It is made per eye, so one
lane can output its ``BORDER`` colour while the other fetches.

1. The tile is a border tile if any corner is invalid, or if the bounding box of the
   corners' (ui, vi) lies wholly outside rectangle 2. That is the case when max ui < OX_2,
   min ui >= OX_2 + (W_2 << 2), max vi < OY_2 or min vi >= OY_2 + (H_2 << 2). A border tile outputs the eye's
   ``BORDER`` colour for all 1,024 pixels and fetches nothing.
2. Otherwise the tile level L0 is the coarsest corner level.
3. For L = L0, L0 + 1, ... 2 the footprint at level L is computed (below). The first
   level whose footprint fits the window is used. If none fits, the tile is a border
   tile. A tile wider or taller than the window would otherwise need two contents in
   one slot and never complete.
4. The tile is monotone if ``v(V01) >= v(V00)`` and ``v(V11) >= v(V10)``.

The mapping of a coordinate into level L, used for corners and pixels alike, is

* ``sx = clamp((u - (OX_L << 8)) >>> L, 0, (W_L - 1) << 8)``
* ``X0 = PX_L + (sx >>> 8)``, ``X1 = PX_L + min((sx >>> 8) + 1, W_L - 1)``,
  ``fx = sx[7:0]``

and the same in y with ``OY_L``, ``H_L`` and ``PY_L`` for Y0, Y1 and fy. (X, Y) is a
position in the packed buffer, where the three layers lie at their packed origins
``(PX_L, PY_L)``.

The footprint at level L spans the columns from the least X0 to the largest X1 of the
four corners, and the rows from the least Y0 to the largest Y1. It fits when it spans at
most 8 word pairs (``(Xmax >> 3) - (Xmin >> 3) <= 7``) and at most 64 rows. A bilinear
patch lies inside the hull of its corners and the mapping is monotone, so every pixel's
quad lies inside its tile's footprint.

Interpolation
~~~~~~~~~~~~~

Pixel (x, y) of a tile, x and y from 0 to 31, gets for each quantity Q in u, v and s

``Q(x, y) = (S(x, y)) >>> 10`` with
``S = (32-x)(32-y)*Q00 + x(32-y)*Q10 + (32-x)y*Q01 + xy*Q11``

The interpolator forms S by forward differences, exactly. Along a row S steps by
``D(y) = (32-y)(Q10-Q00) + y(Q11-Q01)``; from row to row S(0, y) steps by
``32*(Q01-Q00)`` and D by ``(Q11-Q01) - (Q10-Q00)``. u and v are then mapped into the
tile's level as above. A pixel's seam weight is interpolated from its corners' weights even
when the tile falls back to a coarser level.

Filter
~~~~~~

The quad is p00 at (X0, Y0), p10 at (X1, Y0), p01 at (X0, Y1) and p11 at (X1, Y1). A
packed pixel is a 32-bit word with R in bits 29:20, G in 19:10 and B in 9:0; bits 31:30
are ignored. For each channel, with a00 to a11 its four 10-bit values:

* ``top = 256*a00 + fx*(a10 - a00)`` and ``bot = 256*a01 + fx*(a11 - a01)``
* ``bil = 256*top + fy*(bot - top)``
* ``mean = 16384*(a00 + a10 + a01 + a11)``
* ``blend = 256*bil + s*(mean - bil)``
* the channel result is blend / 2^24 rounded to nearest, ties to even, then clamped to
  1023.

The output pixel is R, G and B in bits 29:20, 19:10 and 9:0 of the lane's 30 bits.
Multiplier operands are forced to zero while their stage holds no pixel.

Packed buffer and memory addresses
----------------------------------

Each eye's packed buffer starts at ``BASE`` (4 KB aligned) and has ``PITCH`` bytes a row
(a multiple of 32). Pixel (X, Y) lies at byte address ``BASE + Y*PITCH + 4*X``. Four
pixels make a 16-byte word and two words a word pair, the unit of fetch. Byte addresses are formed modulo 2^40.

Bursts are INCR, 16 bytes a beat, 2 to 8 beats (1 to 4 word pairs), start on a word
pair, and never cross a 4 KB boundary. ``ARID[0]`` is the eye and ``ARID[3:1]`` is zero.
The fabric returns the bursts of each ID in order.

Source window
-------------

Each eye has a window of 64 rows of 64 pixels in four 256x128 SRAMs. Packed pixel (X, Y)
lives in row slot ``Y mod 64``, word slot ``(X >> 2) mod 16``, bank ``{Y[0], X[2]}`` at
address ``{Y[5:1], X[5:3]}``, in 32-bit lane ``X[1:0]`` of the word. A 2x2 quad reads two
banks, or all four when it straddles a word, and each bank at most once.

A slot is one row slot and one word pair, 512 per eye. Each slot has:

* ``valid``, set when both words of its fill have been written;
* ``pending[1:0]``, one bit a word, set when its burst is queued and cleared when that
  word is written to the SRAM;
* ``own[0]`` and ``own[1]``, set while the tile of that parity uses the slot.

Tiles alternate parity 0 and 1 along the frame. At most two tiles are live in an eye:
the current one, being read, and the next one, being fetched. Because each live
footprint fits the window, a slot of a live tile holds exactly one (Y, pair) of that
footprint, so the owner bits and the footprint together act as the slot's tag. A
pixel of parity b hits when every slot of its quad has ``valid`` and ``own[b]`` set.
Data left from another tile row, level or frame is never owned by a live tile, so it
never hits.

Predictor
~~~~~~~~~

The predictor takes the next tile's descriptor as soon as the tile setup has it, and
once its parity's owner bits are all clear. It first forms the address of the first row,
which takes 34 cycles, and then steps through the footprint, at most one row a cycle.
A row also waits until the bursts of the row before have left for the burst queue. For
each word pair of the row, at slot s:

1. If the pair lies in the footprint of the other live tile (the tile taken before) at
   the same level, the content is shared: set the new tile's owner bit. This holds even
   when that tile has already released s, because only the next tile's walk can assign a
   released slot, so s still holds the pair or its fill.
2. Otherwise, if the other tile owns s, or s is pending, wait.
3. Otherwise assign s: clear valid, set both pending bits and the new owner bit, and
   queue the pair for fetch.

The row is decided as a whole: while any of its pairs waits, none of them is shared or
assigned, and once none waits, all of them are in the same cycle.

The row's pairs to fetch are then issued as bursts (at most 4 pairs, split at 4 KB).
Border tiles fetch nothing and own nothing.

Row release
~~~~~~~~~~~

A current tile frees its rows as its output passes them, so that the next tile, which
needs most of the same rows, can refill them early. For a monotone tile, once the last
pixel of output row y has been read from the SRAM, every packed row below
``min(Y0(0, y), Y0(31, y))`` is released: its slots' owner bits for the tile are
cleared. This is safe because v, and so Y0, does not decrease with y along either edge
of a monotone tile. When the tile's last pixel has been read, all its owner bits are
cleared. A tile that is not monotone releases only at its end.

Fill path
~~~~~~~~~

Each eye keeps a FIFO of its outstanding bursts (row slot, first pair, length), 16 deep,
and a fill buffer of six beats. A beat whose bank is not read in that cycle is written,
in any order, because a burst alternates word parity and an in-order drain would write
only a quarter of a beat per cycle. Reads win over fill writes on a bank.
``axi_rready`` is low while either eye has fewer than three free entries. A beat with an
error response is written like any other and sets the sticky ``AXI_ERROR`` status bit.

Each bank is offered the oldest beat for it through a registered one-hot select, so the
entry multiplexer into the four bank registers starts from a flop. The select for the
next cycle is formed for both outcomes of the bank's accept, which arrives late with the
issue: the same entry when the bank is read, otherwise the oldest other entry of the
bank, or a beat being inserted when the bank has nothing older. A beat is therefore
offered in the cycle after it enters the buffer and leaves at the edge that loads its
bank register.

A burst is recorded in its eye's FIFO one cycle after it enters the AR register, from a
copy of its row slot, first pair and length kept beside the AR register. Until then it
counts against the depth of 16. Its first beat cannot arrive before the AR handshake,
which is at that edge at the earliest. The head of each FIFO is a one-hot select.

At each frame start, after the drain, every valid, pending and owner bit is cleared, so
that no window data from an earlier frame can hit.

Pixel path
----------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - interpolator step, low 16 bits of each sum
   * - 2
     - interpolator step, high 17 bits of each sum
   * - 3
     - level mapping into the packed buffer
   * - 4
     - window slot and bank select, hit lookup into a register
   * - 5
     - hit wait and issue
   * - 6
     - address register at the macros
   * - 7
     - SRAM read, data registered beside the macro
   * - 8
     - quad select and unpack
   * - 9 to 10
     - horizontal interpolation
   * - 11 to 12
     - vertical interpolation
   * - 13 to 14
     - seam blend
   * - 15
     - rounding and clamp
   * - 16
     - output register

The budget is 18 cycles on a window hit and the pipeline uses 16. A miss in either lane
holds stages 1 to 5 of both lanes, and later stages drain.

A 33-bit sum of the interpolator does not fit one cycle at SS, so stage 1 adds its low
half and registers the carry, and stage 2 adds the high half one pixel later. Each of
the filter's weighted sums (``top``, ``bot``, ``bil``, ``blend``) is reduced to a
carry-save pair in one stage and added in the next. An add too long for one stage is
split at a register: the low bits with their carry, the high bits both with and without
a carry in, and the following stage picks one.

Stages 6 to 16 never stall, so the SRAM read needs no hold register. Instead the hit
check issues a pixel only against a credit of the output buffer: the buffer has 16
entries, and a pixel is issued only while fewer than 16 pixels are issued and not yet
accepted at the port. The head of the buffer is the output register, and ``pix_ready``
only drives its hold enable. With ``pix_ready`` high the 11 pixels in flight never use
up the credit, so the peak rate is kept.

Vertex store
------------

One 256x64 SRAM per eye holds two vertex rows as a ring: row j in slots
``128*(j mod 2) + i`` for columns i = 0 to 80. The grid unit writes vertex (c, t+2) over
vertex (c, t) only after the last tile that uses (c, t) has read it: tile c for columns
0 to 79, and tile 79 (the last tile) for column 80. The tile setup reads the next tile's
right-hand corners during the current tile and keeps the left pair, so a tile start costs
no cycle. It starts a tile row only when both its vertex rows are complete. Reads win
over writes on the port.

The grid unit computes rows 0 and 1 at the frame start, then row t+2 during tile row t.
One row needs 81 x 2 eyes x about 40 cycles a vertex, 28 of them in the divider, about
6,500 cycles against 81,920 available.

Pose input
----------

The pose input holds two entries. ``pose_ready`` is registered and is high while fewer
than two entries are held after the current cycle. When both are held and no frame
starts, the older one is discarded in the next cycle, so the sensor is never blocked for
long. A frame start takes the newest pose and empties the buffer.

Configuration and crossings
---------------------------

The register file is on ``pclk``. Software writes the held registers and then sets
``COMMIT``. A four-phase request and acknowledge, each through a two-flop synchronizer,
tells the core to copy the held registers into its shadow: at the next frame start, or
at once when no frame is running. ``BUSY`` is high from the commit until the acknowledge
has fallen again. A write to a held register while ``BUSY`` is high gets ``PSLVERR`` and
leaves the register unchanged, so the held values are stable while the core copies them.
``apb_pready`` never waits on the core.

``ENABLE`` and ``STOP`` cross on their own synchronizers. Status (``RUNNING``, ``IDLE``,
``AXI_ERROR``, the frame count and the pose time) crosses from the core by a second
four-phase handshake, sent whenever it changes and the handshake is idle.

The synchronizers have no reset. After its reset, each side of a handshake waits until
it sees the other side's signal low before it starts a new transfer.

Frame control and stop
----------------------

The frame controller sequences the frame, drives the root clock-gate enables and reports
``IDLE``. ``STOP`` ends the frame at the next tile boundary. Every tile that the
interpolators have taken when the core sees ``STOP`` completes, and no later tile starts.
Every outstanding read is drained and written before ``IDLE`` is reported. A stopped frame does not count in ``FRAME_COUNT``. No frame starts while
``STOP`` is set. Clearing ``ENABLE`` lets a running frame complete and starts no new one.

Resets
------

The synchronized reset of each domain forces every clock gate of that domain open while
it is asserted, because a synchronous reset acts only where a clock edge arrives. The
gate of the status copy on ``pclk`` is the exception. The copy has no reset and loads
only while the core's status request is high, in an APB reset too, because the core's
word is stable only then.

A core reset alone abandons the frame. While ``rst_n`` is low every core-side port stops
accepting and offering transfers from the first ``clk`` edge on: ``pose_ready``,
``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are low. The shadow configuration is
cleared, and the held registers on ``pclk`` are kept, so software commits again. Reads
in flight cannot be told from new ones after a reset, so ``rst_n`` may be asserted alone
only after ``STOP`` has drained the engine (``IDLE`` set), or together with the memory
fabric's reset.

An APB reset alone clears the register file and the APB side of both handshakes. The
core finishes its frame with its shadow configuration.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum
     - reason
   * - ``rst_n``
     - 8 ``pclk`` periods (80 ns, 85 ``clk`` cycles)
     - the request into ``pclk`` must be seen low there (two synchronizer stages and one
       register, 3 periods) and its acknowledge must return low through the ``clk``
       synchronizer before the core side restarts; the clock gates, their latches and two
       edges at the gated registers need 6 ``clk`` cycles
   * - ``preset_n``
     - 8 ``pclk`` periods (80 ns)
     - the same handshake seen from the other side: the core needs about 4 ``clk``
       cycles to see the request fall and drop its acknowledge, and the APB side needs 3
       ``pclk`` periods to see that

Clocks and gating
-----------------

``clk`` feeds root clock gates for the grid unit, for each lane (tile setup,
interpolator, window reads, filter) and for the fill path (predictors, AXI master's read
side, window writes). The frame controller, pose input, output skid, the AXI address
handshake and the crossings stay ungated. Below the root gates every register group with
an enable has its own gate, through the wrapper ``atw_clock_gate`` (ICGx1_ASAP7_75t_R,
with its test enable on ``scan_en``). At least 90% of flops sit behind a gate.

Idle is the clock running with no pose pending. All root gates are then closed, so idle
standard-cell power is the ungated tree and leakage.

Scan
----

Muxed-D scan: flops are swapped to SDFH after the floorplan and stitched by location
after global placement, in four chains, ``scan_in[2:0]``/``scan_out[2:0]`` on ``clk`` and
``scan_in[3]``/``scan_out[3]`` on ``pclk``. No chain ends on a synchronizer's first stage.
``scan_mode`` bypasses the reset synchronizers. In the ``shift`` mode ``scan_en`` opens
every clock gate through its test enable. The RTL ties ``scan_out`` low.

Unit interfaces
---------------

The modules and their files are:

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``bulbul_atw``
     - top level: ports, root clock gates, reset synchronizers, unit wiring
   * - ``atw_apb_regs``
     - APB slave and held registers on ``pclk``, the ``pclk`` side of both handshakes
   * - ``atw_config_shadow``
     - the ``clk`` side of both handshakes, shadow configuration, ``ENABLE`` and
       ``STOP`` synchronizers
   * - ``atw_frame_ctrl``
     - frame sequencing, root gate enables, drain, stop and status
   * - ``atw_pose_input``
     - two-entry pose buffer
   * - ``atw_grid``
     - quaternion to matrix, ray vectors, vertex stepping, level and seam, vertex writes
   * - ``atw_srt_divider``
     - radix-4 SRT divider
   * - ``atw_vertex_store``
     - vertex SRAM port arbitration, one per eye
   * - ``atw_tile_setup``
     - corner reads, tile decision and descriptor, one per lane
   * - ``atw_interp``
     - pixel stages 1 to 4, one per lane
   * - ``atw_window``
     - slot state, hit check, row release, bank address registers and read data, one per
       eye
   * - ``atw_predictor``
     - footprint stepping, slot assignment and burst queue, one per eye
   * - ``atw_axi_master``
     - AR arbitration and output register, outstanding FIFOs, R routing
   * - ``atw_fill_buffer``
     - six-entry fill buffer with out-of-order drain, one per eye
   * - ``atw_filter``
     - pixel stages 8 to 15, one per lane
   * - ``atw_output``
     - stage 16, the output buffer and its credit
   * - ``atw_clock_gate``, ``atw_sync``, ``atw_reset_sync``
     - wrappers of the kit's ICG and of two-flop synchronizers
   * - ``atw_sram_256x128``, ``atw_sram_256x64``
     - wrappers of fakeram_256x128 and fakeram_256x64

Floorplan
---------

The block is a 3:2 rectangle with the long edges north and south. The outline was
frozen with the RTL: a core of 301.32 x 200.88 um (60,529 um2) inside a 2.16 um margin,
so a die of 305.64 x 205.20 um (62,717 um2, against the specification's limit of
62,720 um2). It is 54% utilization of the frozen netlist, with every flop counted at its
scan size (20,076 um2 of cells and 12,640 um2 of macros in the release run), at 3:2 and
on the row and site grid (744 rows of 0.27 um, 5,580 sites of 0.054 um). The floorplan script takes these numbers
as they are, so a later netlist change moves the utilization and not the die. The
estimate below predates the first synthesis and is kept for the derivation of the macro
row, bands and channels, which hold for the frozen outline too, with wider bands.

.. list-table:: Area estimate
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - window macros, 16.72 x 84 um
     - 8
     - 11,236
   * - vertex macros, 16.72 x 42 um
     - 2
     - 1,404
   * - flops after the scan swap, SDFHx1 at 0.365 um2
     - about 21,600
     - 7,900
   * - other cells at an average of 0.07 um2
     - about 30,000
     - 2,100
   * - total
     -
     - 22,640

Flops dominate the cell area. The main groups are the window slot state (2 x 512
slots x 5 bits, 5,120 flops), the pixel pipelines of both lanes (about 7,500 including
the bank registers and the read data beside the macros), the held and shadow
configuration (about 2,000), the grid unit (about 2,300), the fill buffers (1,670) and
the output buffer (about 1,000).

At 54% the core is 22,640 / 0.54 = 41,900 um2. A 3:2 outline then has a width of
sqrt(1.5 x 41,900) = 251 um and a height of 167 um.

Macro row
~~~~~~~~~

The ten macros stand in one row across the core, with the top of the row 40 um below
the north edge. The row therefore spans y = 43 to 127 um, which leaves a north band of
40 um and a south band of 43 um.

* The two vertex macros stand one above the other at the west end, 2.16 um apart
  (2 x 42 + 2.16 = 86.16 um), mirrored so that their pins face east into a 10 um
  channel. The gap keeps the upper macro's lowest pins clear of the lower macro's M4
  obstruction, which abutted macros would break by the M4 spacing rule.
* Eye 0's four window macros follow, then eye 1's. Within an eye, the macros form two
  pairs, and the two macros of a pair face each other across a 10 um channel, one of
  them mirrored, because all pins of the macro are on its west edge on M4.
* The bank registers, the address replicas and the read-data registers sit in the
  channels beside the pins that they drive or load.

The row is 16.72 + 10 + 4 x (2 x 16.72 + 10) = 200.5 um wide. The remaining 50.5 um of
the 251 um width gives about 10 um at each end and between neighbouring pairs, where
routes cross the row on M2 to M4 and cells can be placed. A core narrower than about
215 um would leave no room for these gaps, so the outline must not shrink below that
even if synthesis comes out smaller.

Bands and pins
~~~~~~~~~~~~~~

The data flow runs from north to south. Read data enters at the north edge and passes
the fill buffers and the bank registers into the macros. From the read registers it
goes south to the filters and the output buffer at the south edge.

* North band: AXI master, fill buffers, predictors, APB register file and the shadow
  configuration, each under its pins. The grid unit sits in the north-west corner, near
  the pose pins and the vertex macros.
* South band: tile setups, interpolators and filters, each under its eye's macros, and
  the output buffer at the centre of the south edge.

The cells fill 10,000 of the 29,300 um2 outside the macros, about 34%, so the bands have
room for the repair and clock-tree buffers.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
     - pins
     - mean spacing
   * - north
     - ``axi_*`` (196), ``apb_*`` (81), ``pclk``, ``preset_n``
     - 279
     - 0.9 um
   * - west
     - ``pose_*`` (130), ``scan_*`` (10)
     - 140
     - 1.2 um
   * - south
     - ``pix_*`` (65), ``clk``, ``rst_n``
     - 67
     - 3.7 um
   * - east
     - none
     -
     -

Pins on the north and south edges are on M5, and those on the west edge on M4. ``clk``
and ``rst_n`` are placed at the middle of the south edge, so that the clock root is
equally far from both halves of the core and stays clear of the crowded north edge.
``pclk`` and ``preset_n`` are placed beside the APB pins, because all ``pclk``
registers are in the APB register file below them.

Layers
~~~~~~

Signals are routed on M2 to M7. M1 carries only the cell pins and rails. M8 and M9
carry the power straps, and the block's supply pins are on M9. Over the macros, which
block M1 to M4, a grid on M5 and M6 reaches the macros' M4 supply stripes. The
standard-cell rails connect up to the M8 and M9 straps through the stack. The static
drop must stay within 3% per rail, 18.9 mV at 0.63 V.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers, so the
clock insertion delay cancels. What is left for the path inside the block is the clock
period less the external delay and the 28 ps setup uncertainty. The minimum external
delay is 0 at all ports.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - clock
     - external delay, in and out
     - left inside
   * - ``axi_*``
     - ``clk``
     - 470 ps
     - 943 - 470 - 28 = 445 ps
   * - ``pose_*``
     - ``clk``
     - 380 ps
     - 943 - 380 - 28 = 535 ps
   * - ``pix_*``
     - ``clk``
     - 330 ps
     - 943 - 330 - 28 = 585 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 10,000 - 4,000 - 28 = 5,972 ps

A data input goes straight into a flop placed near its pin, and an output comes
straight from one. At SS a flop's clock-to-output delay into a few fF is about 80 ps and
an output buffer adds about 50 ps, so an output path needs about 130 ps and an input
path less. Both leave several hundred picoseconds of margin at each interface.

The two ready inputs of outgoing streams are the only combinational paths through a
port:

* ``pix_ready`` drives the hold enable of the output register (60 data bits,
  ``pix_sof``, ``pix_eot`` and the valid bit), of the buffer's one-hot read select and
  waiting count, and the count of pixels not yet accepted. A buffer tree of three
  levels, the mux and the setup take about 150 ps of the 585 ps.
* ``axi_arready`` drives the clock gate of the AR register, which also holds the
  burst's FIFO record, the hold of ``axi_arvalid``, the flag that writes the record one
  cycle later, and the pop of both predictors' burst queues. The outstanding counters
  and the FIFO write enables start from that flag.

Both margins allow the registers concerned to sit a little away from their pins. With
a minimum external delay of 0, a port register whose clock arrives later than the mean
needs that difference plus its hold time and the 8 ps hold uncertainty as data-path
delay, which the hold repair adds.

The paths between ``clk`` and ``pclk`` are bounded by a maximum delay of one ``clk``
period instead of a port budget. The held configuration is written at least one APB
access before the commit request rises, and the status word is stable for at least one
``pclk`` period before it is captured, so that bound leaves a wide margin.

.. list-table:: Drivers and loads
   :header-rows: 1

   * - interface
     - driver
     - load
     - reason
   * - ``axi_*``
     - BUFx4_ASAP7_75t_R
     - 4 fF
     - The memory fabric is distant and ends its wires in a register slice near our
       edge. Its input (0.5 fF) is about 20 um away on M5 (0.17 fF/um, 3.4 fF).
   * - ``pose_*``
     - BUFx4_ASAP7_75t_R
     - 4 fF
     - The sensor-fusion block is west of us at a similar distance, one input and
       about 20 um of wire.
   * - ``pix_*``
     - BUFx4_ASAP7_75t_R
     - 2 fF
     - The display controller's tile buffer is adjacent, one flop input (0.5 fF) and
       about 8 um of wire (1.4 fF).
   * - ``apb_*``
     - BUFx4_ASAP7_75t_R
     - 4 fF
     - The APB bridge is near the north edge, one input and about 20 um of wire.
   * - ``scan_*``, ``rst_n``, ``preset_n``
     - BUFx4_ASAP7_75t_R
     - 6 fF
     - The test and reset controllers are farther away, one input and about 30 um.

We take each neighbour to drive its outputs from a x4 buffer at its own edge. The wire
capacitances use the kit's RC values for M4 and M5, about 0.17 to 0.19 fF/um.

Memory bandwidth
----------------

The R channel carries at most one 16-byte beat a cycle for both eyes.

At full resolution each new tile of an eye needs about 32 new columns over about 40
footprint rows (32 output rows, one more for the quad, and slack for rotation and
scale). That is 8 beats a row, or 320 beats per tile of 1,024 cycles, 0.3125 beat a
cycle. Both eyes together use 2 x 320 / 1,024 = 62.5% of the port. A half-resolution
tile needs a quarter of that and a quarter-resolution tile a sixteenth.

Latency
~~~~~~~

At identity a new footprint row is four word pairs, one 8-beat burst. With 16 bursts
outstanding per eye, 128 beats can be in flight, so a fabric latency of up to
128 / 0.3125 = 410 cycles (about 390 ns) keeps the full-resolution rate. Longer
latencies stall the pixel path.

At a tile row start no rows are shared with the previous tile, so both eyes fetch a
whole footprint, about 40 rows of 10 beats each, 800 beats in all. They take at least
800 cycles on the port, and with the fabric latency and the next tile's rows we budget
1,500 stall cycles a tile row. That is 1.8% of the 81,920 cycles of a tile row. Over 80
tile rows it adds 0.11 ms to the 6.18 ms of a frame at peak, well inside the 11.1 ms
frame period.

Fill rate
~~~~~~~~~

At full resolution and unit scale the read of each bank follows the word pairs. Of the
eight pixels of a pair, the quads of pixels 0 to 3 and 7 read the word 0 banks and those
of pixels 3 to 7 read the word 1 banks (pixels 3 and 7 straddle a word and read all
four). Each bank is therefore free in 3 of 8 cycles, and the free cycles of the two
words do not overlap.

.. list-table:: Fill writes for one row parity
   :header-rows: 1

   * - drain
     - beats written per 8 cycles
     - beats a cycle
     - needed
   * - in order
     - 2
     - 0.25
     - 0.3125
   * - any beat whose bank is free
     - 3 + 3 = 6
     - 0.75
     - 0.3125

A burst alternates word 0 and word 1, so an in-order drain writes one beat in each free
window and falls short. Writing any beat whose bank is free uses both windows in full.

The fill buffer has six entries per eye:

* Three hold the beats that wait for their bank. The longest busy stretch of a bank is
  five cycles. Stepping the read pattern cycle by cycle gives at most two beats waiting
  when the beats of the two eyes interleave, and at most four when an 8-beat burst of
  one eye arrives at one beat a cycle.
* Three are the margin behind ``axi_rready``, which is low while fewer than three
  entries are free. They take the beat in the R input register, the beat accepted in
  the cycle where the registered ``axi_rready`` still shows high, and one more because
  the free count itself can be one cycle old.

An 8-beat burst at full speed can therefore lower ``axi_rready`` for a cycle or two, and
the beats of both eyes wait at the fabric meanwhile, but no beat is lost.

Power
-----

Standard-cell power is read on the final netlist with the activity of three bench runs
(``workload`` for full load, ``load90`` and ``idle``). The macros are counted at a fixed
3 mW for each window macro and 1.5 mW for each vertex macro, 8 x 3 + 2 x 1.5 = 27 mW,
which is about 43 mA at 0.63 V in the macro row for the IR-drop analysis.

Ratios
~~~~~~

With every root gate closed in idle, the standard-cell idle power is that of the
ungated part of the clock tree and the leakage. Let r be the idle power as a fraction of
full-load power. The 90 Hz load runs at peak for 55.6% of the time and idles for the
rest, so

  P(90 Hz) / P(full) = 0.556 + 0.444 x r

With r below the 15% limit this is at most 0.556 + 0.444 x 0.15 = 0.62, below the 70%
limit. The 90 Hz limit holds for any r up to (0.70 - 0.556) / 0.444 = 0.32, so the idle
limit is the one that binds.

Our estimate of r is about 6%. In idle only about 100 flops without an enable
(synchronizers, frame state, the ready registers) are clocked, together with the clock
pins of the root gates and of the local gates on the ungated clock. The toggling part
of the tree is the trunk down to those gates, about a tenth of the tree. At a clock
share of about 35% of full-load power this gives about 3.5%, and leakage adds a few
percent. The same count puts about 99% of the flops behind a clock gate, against the
90% required.

Measured figures and their activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three figures below were read on the layout of release 1.0, variant ``release_eco``
of the release run at bad1970 (run record "Release 1.0 run: make signoff from an empty
build folder"), by ``make power`` inside that ``make signoff``, which wrote the SAIF and
toggle files it used and its report file into ``build/flow/power/release_eco/``. The
earlier release layout (flow stages at 7151f4d, ECO at 6a5085a) had read 45.02, 23.36
and 1.84 mW with the same scripts.

Each figure comes from one run of the top-level testbench on the final gate-level
netlist, built with Verilator's toggle coverage. A first run of the test prints its
window, and a second run counts the toggles of every cell pin and port between the
window's edges. The counts are written to one SAIF file per test. OpenROAD then reports
power on the final database at TT (0.70 V, 25 C, the platform's TT libraries and the
macros' typical view), with the flow's extraction of the layout (``6_final.spef``), the
``func`` constraints and propagated clocks. Of 146,613 nets, 1,922 have no parasitics,
and none of them has a load. All 531,869 pins took their activity from the SAIF.
Standard-cell power is the total less the macros' Liberty power.

.. list-table:: Standard-cell power of release 1.0 (release_eco) at TT
   :header-rows: 1

   * -
     - full load
     - 90 Hz load
     - idle
   * - bench test
     - ``workload``
     - ``load90``
     - ``idle``
   * - stimulus
     - one frame of 12 x 2 tiles, all at full resolution
     - two frames of 4 x 2 tiles at full resolution, each followed by idle time so that
       the engine is busy 55.6% of the time (the bench prints 0.556)
     - configured and enabled, no pose, 20 us
   * - window
     - tiles 1 to 11 of the first tile row, the throughput window of the hit rate
     - first pose to the end of the idle time after the second frame
     - from ``ENABLE`` to the end of the quiet time
   * - window (ns)
     - 5,660 to 16,281
     - 1,348 to 33,654
     - 2,308 to 22,307
   * - ``clk`` cycles in the window
     - 11,263
     - 34,258
     - 21,207
   * - standard-cell power
     - 44.20 mW
     - 23.36 mW
     - 1.83 mW
   * - ratio to full load
     - 1
     - 52.9% (limit 70%)
     - 4.1% (limit 15%)
   * - macros' Liberty power, taken out
     - 24.17 mW
     - 14.00 mW
     - 1.29 mW

The cycle counts are half the toggle counts of ``clk`` in each SAIF file (22,526,
68,517 and 42,415), which agree with the window lengths at 943 ps.

The idle ratio is below our estimate of about 6%. The 90 Hz ratio is below the 57.4%
that the formula above gives for r = 4.1%, since the busy time of ``load90`` is not all
pixel output. Its two frames put out 16,384 beats in about 19,050 busy cycles (86%), and
in the rest, at each frame start, the pixel path waits for the grid and the first
fetches. A 2560x2560 frame has a far smaller share of such time, so its ratio would lie
nearer the formula.

What the activity leaves out:

* The duty. Toggle coverage counts changes but not the time spent high, so every pin
  is given a duty of 0.5. The duty weights only the state-dependent leakage and internal
  power, and it matters most in idle. The sign-off's power report of the same layout
  puts standard-cell leakage at 0.25 mW at TT (the sum over its instance table, macros
  left out), 14% of the idle figure.
* Glitches. The gate-level simulation has no cell delays, so only functional toggles
  are counted.
* The macros. They count at their fixed 27 mW in every test, whatever their activity,
  and are not part of any ratio. Their Liberty power is only taken out of the total.
* Frame and tile-row starts at full load. The ``workload`` window holds steady tiles
  only. ``load90`` has frame starts, but in frames of 8 tiles rather than 6,400.
* Scan. ``scan_en`` and ``scan_mode`` are 0, and no shift power was read.
* Other corners. No figure was read at SS or FF.

Figures that rest on the typical-only SRAM model are estimates: the fixed 27 mW, the
macros' Liberty power taken out above and the macro currents in the IR-drop analysis.
The standard-cell figures depend on the model only through the macros' pin
capacitances.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge. The four root gates (grid, lane 0,
lane 1 and fill) cut whole subtrees, so that a closed gate stops its registers and
the tree below it. Their subtrees are about 3,100 flops for the grid unit, 3,250 for
each lane, and 11,800 flops and the eight window macros for the fill path. The frame
controller, pose input, configuration shadow, output buffer, AR side of the AXI master
and vertex stores stay on the ungated branch, each behind its own local gates.

The tree is a designed trunk with the tree builder's trees below it:

* Each root gate stands at the centroid of its own leaf sinks. A root gate whose loads
  form two groups more than 100 um apart gets a copy for the far group (lane 1 and the
  fill gate, on the placements so far), since the tree builder otherwise copies the
  gate itself and hangs the copy far from its branch.
* The ungated branch's loads fall into four clusters (the output slots in the south
  east, the AXI entries in the north, the configuration and pose registers in the west
  and a few in the middle), each with a BUFx12f at its centroid.
* A BUFx16f at the port drives one branch to each root gate and each ungated tap. A
  branch runs north from the port and then east or west, with a BUFx12f every 45 um at
  most. Trunk cells that would fall on a macro or its halo move to the nearest point
  outside, and the wires cross the macros on M5 and above.
* The tree builder builds only below the taps, and is kept from cloning the root gates
  and from buffering the trunk again.
* A chain of BUFx2 at each tap brings every branch to the latest branch's mean
  register arrival, so that one chain delays a whole subtree. The balance step then
  brings each local gate and each register net to one target arrival.

The insertion delay at SS is about 130 ps for the port and trunk (up to four BUFx12f
over 166 um of M5), 55 ps for the root gate, 120 to 180 ps for the tree below it and
80 to 100 ps for a local gate and its tree, so about 400 to 470 ps to a register behind
a local gate. The target is 80 ps of skew at SS over every ``clk`` sink, including the
macro clock pins, which are placed 30 ps ahead of their launching flops because the
macro inputs need 50 ps of hold. With that lead, a balance tolerance of 5 ps a group and
20 to 40 ps between placement estimates and routed clock nets, the group means must
agree within about 20 ps after balancing. On a placed trial of the trunk the balance
target was 536 ps and the group means lay from 9 ps early to 58 ps late (the earlier
tree: 621 ps, 10 ps early to 42 ps late), so the target is not yet met by design.

The macro clock pins rejoin the register tree after the balance step, each through a
BUFx12f of its own. The window macros are leaves of the fill subtree, next to the bank
registers that drive their inputs and the read registers that capture their outputs. A
gate that clocks only a macro (the vertex stores) stands beside the macro's clock pin
and drives it through a BUFx12f, because the 25 fF pin alone gave the gate's output
459 ps of slew at SS. The macro model gives 218 ps from clock to output, so a macro
clock that arrives late against its bank registers eats into the hold margin. The macro
timing rests on a typical-only model, so the figures that involve the macros are
estimates, and the macros carry a 10% derate.

``pclk`` reaches about 1,000 flops in the APB register file and needs only a small tree.
