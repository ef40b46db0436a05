Bulbul-ATW interface specification
==================================

``bulbul_atw`` has five interfaces and a scan port on two clocks. The pose input, the
AXI4 read master and the pixel output run on ``clk``. The APB register file runs on
``pclk``, which is asynchronous to ``clk``. The block is built with ``LANES`` = 2, so
each pixel beat carries one pixel of each eye.

Outputs are driven straight from flops, and data inputs go straight into flops. The
two exceptions are ``pix_ready`` and ``axi_arready``, which act in the same cycle on
the hold enable of their output registers, because a registered ready would lose or
repeat a transfer. The ready outputs ``pose_ready`` and ``axi_rready`` are
registered and fall while their buffers still have room for the transfers in flight.

Arithmetic, tile decisions and the window are defined in the Bulbul-ATW specification.
This note covers what is seen at the ports and registers.

Ports
-----

In the tables, "not reset" marks a payload that is undefined until its valid or ready
qualifier is first asserted. A dash marks an input.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 14 6 6 12 10 52

   * - port
     - width
     - dir
     - clock
     - reset
     - description
   * - ``clk``
     - 1
     - in
     -
     - \-
     - core clock, 943 ps
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - \-
     - core reset, active low, asserted asynchronously, released through a two-flop
       synchronizer on ``clk``
   * - ``pclk``
     - 1
     - in
     -
     - \-
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``preset_n``
     - 1
     - in
     - asynchronous
     - \-
     - APB reset, active low, released through a two-flop synchronizer on ``pclk``

.. list-table:: Pose input
   :header-rows: 1
   :widths: 14 6 6 12 10 52

   * - port
     - width
     - dir
     - clock
     - reset
     - description
   * - ``pose_valid``
     - 1
     - in
     - ``clk``
     - \-
     - a pose is offered
   * - ``pose_ready``
     - 1
     - out
     - ``clk``
     - 0
     - registered, high while fewer than two poses will be held after the current cycle
   * - ``pose_data``
     - 128
     - in
     - ``clk``
     - \-
     - pose word (see Pose input below)

.. list-table:: AXI4 read master
   :header-rows: 1
   :widths: 14 6 6 12 10 52

   * - port
     - width
     - dir
     - clock
     - reset
     - description
   * - ``axi_arvalid``
     - 1
     - out
     - ``clk``
     - 0
     - a burst is offered
   * - ``axi_arready``
     - 1
     - in
     - ``clk``
     - \-
     - acts in the same cycle on the hold enable of the AR register
   * - ``axi_araddr``
     - 40
     - out
     - ``clk``
     - not reset
     - byte address of the first beat, 32-byte aligned
   * - ``axi_arlen``
     - 8
     - out
     - ``clk``
     - not reset
     - beats minus one: 1, 3, 5 or 7
   * - ``axi_arsize``
     - 3
     - out
     - ``clk``
     - not reset
     - 4 (16 bytes a beat)
   * - ``axi_arburst``
     - 2
     - out
     - ``clk``
     - not reset
     - 1 (INCR)
   * - ``axi_arid``
     - 4
     - out
     - ``clk``
     - not reset
     - bit 0 is the eye, bits 3:1 are zero
   * - ``axi_rvalid``
     - 1
     - in
     - ``clk``
     - \-
     - a read beat is offered
   * - ``axi_rready``
     - 1
     - out
     - ``clk``
     - 0
     - registered, low while either eye has fewer than three free fill-buffer entries
   * - ``axi_rdata``
     - 128
     - in
     - ``clk``
     - \-
     - four packed pixels
   * - ``axi_rresp``
     - 2
     - in
     - ``clk``
     - \-
     - response, bit 1 set marks an error (SLVERR or DECERR)
   * - ``axi_rlast``
     - 1
     - in
     - ``clk``
     - \-
     - last beat of a burst
   * - ``axi_rid``
     - 4
     - in
     - ``clk``
     - \-
     - bit 0 selects the eye, bits 3:1 are zero

.. list-table:: APB configuration
   :header-rows: 1
   :widths: 14 6 6 12 10 52

   * - port
     - width
     - dir
     - clock
     - reset
     - description
   * - ``apb_psel``
     - 1
     - in
     - ``pclk``
     - \-
     - slave select
   * - ``apb_penable``
     - 1
     - in
     - ``pclk``
     - \-
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - \-
     - write access
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - \-
     - byte offset, bits 1:0 must be zero
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - \-
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - 0
     - read data, valid while ``apb_pready`` is high in a read access
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - 0
     - registered transfer response
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - 0
     - registered error response, valid while ``apb_pready`` is high

.. list-table:: Pixel output
   :header-rows: 1
   :widths: 14 6 6 12 10 52

   * - port
     - width
     - dir
     - clock
     - reset
     - description
   * - ``pix_valid``
     - 1
     - out
     - ``clk``
     - 0
     - a pixel beat is offered
   * - ``pix_ready``
     - 1
     - in
     - ``clk``
     - \-
     - acts in the same cycle on the hold enable of the output register
   * - ``pix_data``
     - 60
     - out
     - ``clk``
     - not reset
     - eye 0 pixel in bits 29:0, eye 1 pixel in bits 59:30
   * - ``pix_eye``
     - 1
     - out
     - ``clk``
     - 0
     - constant 0 with two lanes
   * - ``pix_sof``
     - 1
     - out
     - ``clk``
     - not reset
     - first beat of a frame, valid with ``pix_valid``
   * - ``pix_eot``
     - 1
     - out
     - ``clk``
     - not reset
     - last beat of a tile, valid with ``pix_valid``

.. list-table:: Scan
   :header-rows: 1
   :widths: 14 6 6 12 10 52

   * - port
     - width
     - dir
     - clock
     - reset
     - description
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``pclk``
     - \-
     - shift enable, opens every clock gate through its test enable, 0 in ``func``
   * - ``scan_mode``
     - 1
     - in
     - static
     - \-
     - bypasses both reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - 4
     - in
     - chains 0 to 2 on ``clk``, chain 3 on ``pclk``
     - \-
     - scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - as ``scan_in``
     - 0 in the RTL, not reset in the layout
     - scan chain outputs, tied low in the RTL and connected when the chains are
       stitched after placement. In the layout each one follows the last flop of its
       chain, which is a functional flop without reset, so its value after reset is
       unknown until the chain has been shifted

Pose input
----------

A pose is transferred at a rising edge of ``clk`` where ``pose_valid`` and
``pose_ready`` are both high. The sender holds ``pose_valid`` and ``pose_data`` until
the transfer. ``pose_ready`` does not depend on ``pose_valid`` in the same cycle.

.. list-table:: Pose word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - w, Q1.15
   * - 31:16
     - x, Q1.15
   * - 47:32
     - y, Q1.15
   * - 63:48
     - z, Q1.15
   * - 127:64
     - pose time, not interpreted, reported in ``POSE_TIME_LO`` and ``POSE_TIME_HI``

The quaternion must be a unit quaternion to Q1.15 precision. The input holds two
poses. When both entries are full and no frame starts, the older pose is dropped, so
``pose_ready`` is low for at most two cycles in a row outside a reset. A frame start
takes the newest held pose and empties the buffer.

AXI4 read master
----------------

The engine only reads, so the write channels are absent. Of the AR and R channels only
the signals in the port table exist. The fabric's ARLOCK, ARCACHE, ARPROT, ARQOS and
ARREGION inputs are tied at integration to the values for a plain data read.

A burst has these properties:

* ARBURST is INCR and ARSIZE is 16 bytes.
* ARLEN is 1, 3, 5 or 7, so a burst carries one to four word pairs of 32 bytes.
* ARADDR is a multiple of 32 and the burst stays inside one 4 KB page.
* ARID is ``{3'b000, eye}``.
* The burst lies inside the packed buffer of its eye (see Packed buffer below).

The AR register loads a new burst in any cycle where ``axi_arvalid`` is low or
``axi_arready`` is high. Once ``axi_arvalid`` is high it stays high with an unchanged
payload until the transfer, as AXI requires. With ``axi_arready`` held high a burst can
leave in each cycle.

Each eye queues its bursts in the order its predictor steps through the footprints:
tile by tile, footprint rows from top to bottom, and from left to right within a row.
The bursts of one eye leave in that order. When both eyes have a burst waiting, the
master alternates between them. An eye with 16 bursts outstanding is skipped until one
of its bursts has returned completely, so at most 32 bursts are outstanding.

The fabric must return the bursts of each ID in the order they were issued, each with
exactly ARLEN + 1 beats in address order and RLAST on the last beat. Beats of the two
IDs may interleave at any beat. Beat ``k`` of a burst at ARADDR ``A`` covers bytes
``A + 16k`` to ``A + 16k + 15``, with the byte at the lowest address in bits 7:0.

``axi_rready`` is registered. It is high when both eyes will have at least three free
fill-buffer entries after the current cycle, and it never waits for ``axi_rvalid``. A
beat offered while ``axi_rready`` is low waits at the fabric. The fill buffers drain
whenever the pixel pipeline does not read a bank, and a window miss stops all new reads,
so ``axi_rready`` always rises again.

A beat whose ``axi_rresp[1]`` is set is written to the window like any other beat, and
pixels are computed from the data that it carries. It also sets ``AXI_ERROR``, which
stays set until the next core reset. An EXOKAY response is treated as OKAY.

APB
---

The register file is an APB3 slave with ``PREADY`` and ``PSLVERR`` and without
``PPROT`` or ``PSTRB``. Registers are 32 bits wide.

``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are registered at the ``pclk`` edge
that ends the setup phase (``apb_psel`` high, ``apb_penable`` low). ``apb_pready`` is
therefore high in the first cycle of the access phase, and an access completes with
zero wait states. The response, ``PSLVERR`` included, is decided at that edge, and a
read returns the register value at that edge. A write changes its register no later
than the edge that ends the access phase. ``apb_pready`` never waits on the core.

An access whose setup phase ends while the APB side is still in reset gets wait states.
``apb_pready`` is then set at the first edge after the reset has been released, and the
access completes normally, with at most two wait states because the reset synchronizer
releases two ``pclk`` edges after ``preset_n`` rises. This covers an access that starts in the first ``pclk``
cycle after ``preset_n`` rises.

``apb_pslverr`` is set for a write to a read-only or unmapped offset, and for a write to
a held register while ``BUSY`` is set. Such a write changes nothing. A read never gets
an error, and a read of an unmapped offset returns 0.

Register map
------------

Held registers carry the frame configuration. Software writes them and then starts a
commit, which copies all held registers into the core's shadow in one step. The core
uses only the shadow. Reads of a held register return the held value. Bits not listed
read 0 and are ignored on write. All registers reset to 0 on ``preset_n``, except the
status copy behind ``STATUS``, ``FRAME_COUNT`` and the pose time, which is described in
Status below.

The eye registers repeat at base 0x100 for eye 0 and 0x200 for eye 1. The level
registers of level L are at offsets 0x20 + 0x10 x L from the eye base.

.. list-table:: Register map
   :header-rows: 1
   :widths: 13 14 8 8 7 7 43

   * - offset
     - register
     - bits
     - access
     - reset
     - held
     - description
   * - 0x000
     - ``CTRL``
     - 0
     - RW
     - 0
     - no
     - ``ENABLE``, frames may start
   * -
     -
     - 1
     - RW
     - 0
     - no
     - ``STOP``, end the running frame at the next tile boundary and start no frame
   * -
     -
     - 2
     - W1, R
     - 0
     - no
     - ``COMMIT``, writing 1 starts a commit unless ``BUSY`` is set, reads as ``BUSY``
   * - 0x004
     - ``STATUS``
     - 0
     - RO
     - 0
     - no
     - ``BUSY``, a commit is in flight
   * -
     -
     - 1
     - RO
     - see Status
     - no
     - ``RUNNING``, a frame is active
   * -
     -
     - 2
     - RO
     - see Status
     - no
     - ``AXI_ERROR``, a read beat had an error response since the core reset
   * -
     -
     - 3
     - RO
     - see Status
     - no
     - ``IDLE``, no frame is active, no read is outstanding or buffered and the pixel
       path is empty
   * - 0x008
     - ``FRAME_COUNT``
     - 31:0
     - RO
     - see Status
     - no
     - frames completed since the core reset, stopped frames excluded, wraps
   * - 0x00C
     - ``POSE_TIME_LO``
     - 31:0
     - RO
     - see Status
     - no
     - ``pose_data[95:64]`` of the pose taken by the latest frame
   * - 0x010
     - ``POSE_TIME_HI``
     - 31:0
     - RO
     - see Status
     - no
     - ``pose_data[127:96]`` of that pose
   * - 0x020
     - ``TILES``
     - 6:0
     - RW
     - 0
     - yes
     - ``TILES_X``, tiles across, 1 to 80
   * -
     -
     - 14:8
     - RW
     - 0
     - yes
     - ``TILES_Y``, tiles down, 1 to 80
   * - 0x024
     - ``PANEL_CX``
     - 15:0
     - RW
     - 0
     - yes
     - panel centre x, U12.4
   * - 0x028
     - ``PANEL_CY``
     - 15:0
     - RW
     - 0
     - yes
     - panel centre y, U12.4
   * - 0x02C
     - ``PANEL_FOCAL``
     - 15:0
     - RW
     - 0
     - yes
     - panel focal length, U12.4
   * - 0x100, 0x200
     - ``EYE_CX``
     - 21:0
     - RW
     - 0
     - yes
     - eye-buffer centre x, signed 13.8
   * - 0x104, 0x204
     - ``EYE_CY``
     - 21:0
     - RW
     - 0
     - yes
     - eye-buffer centre y, signed 13.8
   * - 0x108, 0x208
     - ``EYE_FOCAL``
     - 15:0
     - RW
     - 0
     - yes
     - eye-buffer focal length, U12.4
   * - 0x10C, 0x20C
     - ``DEPTH_MIN``
     - 31:0
     - RW
     - 0
     - yes
     - least valid depth, unsigned, units of 2^-8
   * - 0x110, 0x210
     - ``BASE_LO``
     - 31:12
     - RW
     - 0
     - yes
     - packed buffer base, address bits 31:12
   * - 0x114, 0x214
     - ``BASE_HI``
     - 7:0
     - RW
     - 0
     - yes
     - packed buffer base, address bits 39:32
   * - 0x118, 0x218
     - ``PITCH``
     - 15:5
     - RW
     - 0
     - yes
     - row pitch in bytes, a multiple of 32
   * - 0x11C, 0x21C
     - ``BORDER``
     - 29:0
     - RW
     - 0
     - yes
     - colour of border tiles, R in 29:20, G in 19:10, B in 9:0
   * - 0x120, 0x220
     - ``L0_ORIGIN``
     - 12:0
     - RW
     - 0
     - yes
     - ``OX_0``, full-resolution eye-buffer pixels
   * -
     -
     - 28:16
     - RW
     - 0
     - yes
     - ``OY_0``
   * - 0x124, 0x224
     - ``L0_SIZE``
     - 11:0
     - RW
     - 0
     - yes
     - ``W_0``, layer pixels
   * -
     -
     - 27:16
     - RW
     - 0
     - yes
     - ``H_0``
   * - 0x128, 0x228
     - ``L0_PACKED``
     - 12:0
     - RW
     - 0
     - yes
     - ``PX_0``, packed-buffer pixels
   * -
     -
     - 28:16
     - RW
     - 0
     - yes
     - ``PY_0``
   * - 0x130 to 0x138, 0x230 to 0x238
     - ``L1_ORIGIN``, ``L1_SIZE``, ``L1_PACKED``
     - as level 0
     - RW
     - 0
     - yes
     - half-resolution layer
   * - 0x140 to 0x148, 0x240 to 0x248
     - ``L2_ORIGIN``, ``L2_SIZE``, ``L2_PACKED``
     - as level 0
     - RW
     - 0
     - yes
     - quarter-resolution layer, which covers the whole eye buffer

All other offsets are unmapped. The reset values do not form a usable configuration
(``TILES_X`` = 0), so software writes all held registers before the first commit. A
frame whose shadow holds ``TILES_X`` or ``TILES_Y`` outside 1 to 80 has undefined
output.

Commit
~~~~~~

Writing ``COMMIT`` = 1 while ``BUSY`` is clear sets ``BUSY`` and raises the request of a
four-phase handshake into the core. The core copies the held registers into its shadow
when it sees the request and no frame is active. It then raises its acknowledge, the
APB side drops the request, and the core drops the acknowledge. ``BUSY`` falls once the
APB side has seen the acknowledge low. With no frame active, ``BUSY`` falls within 8
``pclk`` periods of the write.

While ``BUSY`` is set, writes to held registers get ``PSLVERR``, so the held values are
stable while the core copies them. A frame uses exactly one configuration from its
start to its end.

Status
~~~~~~

``RUNNING``, ``IDLE``, ``AXI_ERROR``, ``FRAME_COUNT`` and the pose time are produced in
the core and cross to ``pclk`` as one word by a second four-phase handshake, sent
whenever the word changes and the handshake is idle. The five fields always come from
the same snapshot. They follow the core within 10 ``pclk`` periods (100 ns). The core's
word changes within four ``clk`` cycles of the acceptance of a frame's last beat
(``FRAME_COUNT``, ``RUNNING``) or of an error beat (``AXI_ERROR``). Two reads,
for example ``POSE_TIME_LO`` and then ``POSE_TIME_HI``, can straddle an update.

``FRAME_COUNT`` increments when the last beat of a frame has been accepted at the pixel
output. ``POSE_TIME_LO`` and ``POSE_TIME_HI`` change at a frame start. After a core
reset the word is ``IDLE`` = 1 and the other fields 0. The status copy on ``pclk`` has
no reset and loads a word only while the core's request is high, in an APB reset too, so
it never samples a word that is changing and an APB reset alone leaves these registers
correct. The request passes a two-flop synchronizer first, so a word reaches the copy at
the third ``pclk`` edge after the core sends it at the earliest.

Packed buffer
-------------

Each eye has its own packed buffer in memory. It starts at ``BASE``
(``{BASE_HI[7:0], BASE_LO[31:12], 12'b0}``, 4 KB aligned) and has ``PITCH`` bytes per
row. Packed pixel (X, Y) is the 32-bit word at byte address ``BASE + Y*PITCH + 4*X``,
with R in bits 29:20, G in 19:10 and B in 9:0. Bits 31:30 are ignored.

The three layers lie side by side in the packed buffer. Pixel (i, j) of layer L, for
i below ``W_L`` and j below ``H_L``, is packed pixel ``(PX_L + i, PY_L + j)``. Layer L
covers the full-resolution eye-buffer rectangle from ``(OX_L, OY_L)`` with size
``(W_L << L, H_L << L)``. Each layer row must lie within its buffer row, that is
``4*(PX_L + W_L) <= PITCH``.

The engine fetches whole word pairs (eight pixels, 32 bytes). A burst for a tile of
level L reads only rows ``PY_L`` to ``PY_L + H_L - 1``, and within a row only the word
pairs that contain at least one pixel of columns ``PX_L`` to ``PX_L + W_L - 1``. The
engine never writes memory.

Pixel output
------------

A beat is transferred at a rising edge of ``clk`` where ``pix_valid`` and ``pix_ready``
are both high. ``pix_valid`` and the payload come from the head of a 16-entry output
buffer, which is the output register, and they stay unchanged until the transfer.
``pix_valid`` does not depend on ``pix_ready``. With ``pix_ready`` high a beat can leave
in each cycle.

Both lanes work on the same panel position, so one beat carries that position for both
eyes. ``pix_data[29:0]`` is the eye 0 pixel and ``pix_data[59:30]`` the eye 1 pixel.
Each has R in its bits 29:20, G in 19:10 and B in 9:0.

A frame is ``TILES_X`` x ``TILES_Y`` x 1,024 beats in this order:

* tiles in row-major order, tile row t from 0 to ``TILES_Y`` - 1 and, within it, tile
  column c from 0 to ``TILES_X`` - 1;
* within a tile, pixels in row-major order, y from 0 to 31 and, within a row, x from 0
  to 31, which is panel pixel ``(32c + x, 32t + y)``.

``pix_sof`` is high on the first beat of a frame, tile (0, 0) pixel (0, 0).
``pix_eot`` is high on pixel (31, 31) of every tile. ``pix_eye`` is 0.

Frame control
-------------

A frame starts when a pose is held, ``ENABLE`` is set and ``STOP`` is clear, as seen
through their synchronizers in the core. The engine then waits until all earlier reads
have returned and been written, applies a commit that is waiting, takes the newest pose,
clears the window and starts the first tile. ``RUNNING`` is set from the frame start
until the last beat has been accepted, or for a stopped frame until its drain has
ended.

``ENABLE`` and ``STOP`` cross to the core on their own synchronizers, so a write takes
effect within three ``clk`` cycles after the ``pclk`` edge that performs it. They need
no commit.

Clearing ``ENABLE`` during a frame lets the frame complete. It is counted in
``FRAME_COUNT`` and no new frame starts. Poses are still accepted and buffered.

Setting ``STOP`` during a frame ends it at the next tile boundary. Every tile that the
interpolators have taken when the core sees ``STOP`` completes, and no later tile starts.
The output of a stopped frame is therefore
the first k whole tiles of that frame in output order, for some k, so its last beat (if
any) has ``pix_eot`` set. All outstanding reads are then returned and written before
``IDLE`` is set. A stopped frame is not counted, and its pose has been used. A frame in
which the core has seen ``STOP`` is a stopped frame even if all its tiles were output. No
frame
starts while ``STOP`` is set.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one address or resource. It
also states where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - fill write and pixel read on one window bank in one cycle
     - The read wins. The beat stays in its fill buffer and is written in a later cycle
       in which the bank is not read. The oldest waiting beat of a bank goes first.
       Beats for different banks are written in any order.
   * - fill write and hit check on one window slot
     - A pixel hits only after both words of each slot of its quad have been written,
       so it always reads the data just filled.
   * - slot reassignment and a late burst to the same slot
     - The predictor does not reassign a slot while either word of it is pending. It
       waits until the late beat has been written.
   * - a pose arriving during a frame
     - It is buffered. The next frame start takes the newest pose held and drops the
       older one.
   * - a pose accepted in the cycle of a frame start
     - It is kept for the next frame.
   * - a commit during a frame
     - The running frame keeps its configuration to its end, including a stopped end.
       The commit is applied after that, before the next frame starts, and ``BUSY``
       stays set until then.
   * - ``COMMIT`` and ``ENABLE`` set in one write while a pose is held
     - The order is free: the first frame uses either the earlier or the new
       configuration, never a mix. Software that needs the new one sets ``ENABLE``
       after ``BUSY`` has fallen.
   * - a write to a held register while ``BUSY`` is set
     - ``PSLVERR``, and the register keeps its value.
   * - ``COMMIT`` = 1 written while ``BUSY`` is set
     - No new commit starts and no error is given. ``ENABLE`` and ``STOP`` take the
       written values.
   * - an error response on a read beat
     - The data is written and used like any other beat, and ``AXI_ERROR`` is set until
       the next core reset.
   * - ``pix_ready`` low
     - The output register holds its beat, and no beat is lost or repeated. The hit
       check issues no pixel while 16 pixels are issued and not accepted, and the
       first four pixel stages then hold. The later stages never stall.
   * - ``axi_arready`` low
     - The AR register holds its burst, and no burst is lost or repeated. Later bursts
       wait in the predictors' queues.
   * - R channel back-pressure
     - ``axi_rready`` is low while either eye has fewer than three free fill-buffer
       entries after the current cycle. The margin of three covers the beats already
       in flight, so no beat is lost. A full buffer of one eye also holds the beats of
       the other eye.
   * - R beats of the two eyes interleaved
     - Allowed at any beat. Each beat goes to the eye named by ``axi_rid[0]`` and is
       written to the slot of the oldest outstanding burst of that eye.
   * - burst ID and order
     - ``axi_arid`` is the eye. Within an eye bursts leave in queue order, and the order
       between the two eyes is free.
   * - ``STOP`` during a frame
     - The frame ends at the next tile boundary as described in Frame control.
   * - ``ENABLE`` cleared during a frame
     - The frame completes and is counted, and no new frame starts.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer, so
its domain leaves reset at the second or third rising edge of its clock after the
release. The synchronized reset forces every clock gate of its domain open, except the
gate of the status copy on ``pclk``, which has no reset and loads only a word that the
core offers. The minimum
length of each reset is given in the Bulbul-ATW specification, section Resets. The
synchronizers of the two handshakes have no reset and keep tracking the other side, so
a reset of minimum length leaves each handshake in one of the steps described below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - cleared
     - ports and kept state
   * - ``rst_n`` alone
     - pose buffer, tiles in progress, window, fill buffers, outstanding bursts,
       output buffer, shadow configuration, ``AXI_ERROR``, ``FRAME_COUNT`` and the
       pose time
     - ``pose_ready``, ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are low from
       the first ``clk`` edge at which ``rst_n`` is low. The running frame is abandoned
       without ``pix_eot`` on its last beat. The register file on ``pclk`` is kept.
   * - ``preset_n`` alone
     - held registers, ``ENABLE``, ``STOP``, ``BUSY`` and the APB side of both
       handshakes
     - ``apb_pready`` and ``apb_pslverr`` are low from the first ``pclk`` edge at which
       ``preset_n`` is low. The core finishes its frame with its shadow, and because
       ``ENABLE`` is now clear it starts no new frame.
   * - both
     - everything
     - as for each reset alone

Core reset alone
~~~~~~~~~~~~~~~~

Read beats of bursts issued before a core reset cannot be told from those of new
bursts. A reset also drops ``axi_arvalid`` without a transfer. ``rst_n`` may therefore
be asserted alone only while ``IDLE`` is set, or together with the reset of the memory
fabric.

The shadow is cleared while ``ENABLE`` and ``STOP`` keep their values on ``pclk``. The
core ignores ``ENABLE`` until a commit has been copied since its reset, so no frame
starts on the cleared shadow. The usual sequence is:

1. Set ``STOP`` and wait for ``IDLE``.
2. Assert ``rst_n`` for at least its minimum length.
3. Start a commit and wait for ``BUSY`` to fall.
4. Clear ``STOP``.

A pose offered in the first ``clk`` cycle after ``rst_n`` rises waits at the sender.
``pose_ready`` rises at the first edge after the core has left reset, and the pose is
then accepted and held until a frame may start.

Reset during a handshake
~~~~~~~~~~~~~~~~~~~~~~~~

The commit handshake passes through five steps, and the outcome of a reset in each of
them is given below. The core copies the held values only while it sees the request
high and its own acknowledge low, which is step 2.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - step
     - ``rst_n`` alone
     - ``preset_n`` alone
   * - 1, idle (``BUSY`` clear)
     - The shadow is cleared.
     - The register file is cleared. The shadow is kept.
   * - 2, request high, acknowledge low
     - The request is still high when the core leaves reset, so the core applies the
       held values then and the commit completes normally.
     - The request falls and the commit is cancelled. The shadow is kept. See the
       note below the table.
   * - 3, request and acknowledge high
     - The shadow is cleared. If the request is still high when the core leaves reset,
       the core applies the held values again and the commit completes. Otherwise it
       closes with the shadow cleared. Which of the two happens is free.
     - The commit stands. The handshake closes during the reset.
   * - 4, request low, acknowledge high
     - The shadow is cleared and the commit closes.
     - The commit stands. The handshake closes during the reset.
   * - 5, both low, ``BUSY`` still set
     - The shadow is cleared and the commit closes.
     - The commit stands. ``BUSY`` is clear after the reset.

After a core reset ``BUSY`` falls within 10 ``pclk`` periods of the end of the reset.
An APB reset of minimum length lasts until the acknowledge has fallen and been seen,
so ``BUSY`` is clear when it ends and a commit can start in the first access after it.
A ``COMMIT`` written while ``BUSY`` is still set would be ignored, as in normal
operation.

Step 2 of a commit lasts until the running frame ends. If an APB reset clears the
request within three ``clk`` cycles of that end, the core can still see the request
high and copy the cleared registers. Software therefore does not assert ``preset_n``
alone while ``BUSY`` is set and a frame is running.

For the status handshake, a core reset in any step clears the core's word and sends the
reset word (``IDLE`` = 1, the other fields 0) once the handshake is idle. Until then
``STATUS`` can show an earlier word, or that word with some bits cleared. After a core
reset of at least its minimum length, ``STATUS`` shows the reset word within 10 ``pclk``
periods of the reset's end. An APB reset in any step keeps the status copy, which still
takes a word that the core offers while ``preset_n`` is asserted, and a transfer in
flight completes after the reset. After an APB reset, ``STATUS`` follows the core again
within 15 ``pclk`` periods of the reset's end.

An APB access whose setup phase falls in the first two ``pclk`` cycles after
``preset_n`` rises gets wait states until the APB side has left reset, as stated in APB
above.
