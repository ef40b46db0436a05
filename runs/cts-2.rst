Clock trees of runs r5 and r6
=============================

Both runs built the tree with the hooks of ``cts-1.rst`` (root gates at the clock port,
macro clusters of 4 within 20 um, clock wires estimated on M5), then repaired hold at
both corners with a margin of 20 ps.

* r5 (d9b8aa2, old scan stitch): the macro clock pins were hung on the leaf nearest each
  pin, and setup was not repaired after the tree.
* r6 (RTL of 7f256cd, hooks of 0f47be4): the scan chains take the flops of each gated
  clock together, each macro clock pin joins the net of its subtree whose arrival is
  nearest 30 ps ahead of its earliest launching flop, and setup repair after the tree
  stops after 2,000 moves.

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
   * - instances after the tree and repair
     - 165,355
     - 162,615
   * - hold buffers in the database (``hold*``)
     - 25,888
     - 21,060
   * - delay buffers of the tree builder
     - 299
     - 310
   * - endpoints under the hold margin before repair
     - 22,436
     - 18,514
   * - setup WNS / TNS after repair (ps)
     - -797 / -576,209
     - -70 / -734
   * - hold WNS after repair (ps)
     - -140
     - -105
   * - area growth in hold repair
     - +5.5%
     - +4.4%

The tool's lines for r6::

   [INFO RSZ-0094] Found 3528 endpoints with setup violations.
   [INFO RSZ-0046] Found 18514 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -69.67
   worst slack min -104.68
   tns max -733.95

The ``RSZ-0032`` line reports 2,926 hold buffers for r5 and 12,463 for r6, fewer than
the databases hold. The figures in the table are counted in the databases.

Hold after repair on r5
-----------------------

The r5 tree was timed again at FF alone, with placement parasitics and no margin. 2,540
endpoints still failed hold: 1,202 scan inputs (SI), 281 data inputs and about 1,060
macro inputs, nearly all window bank write data. A bank write-data path::

   278.8 ^ g_lane[0].u_window.g_bank[0].bank_wdata[5]$_DFF_P_/CLK
   ...
   366.1 v g_lane[0].u_window.g_bank[0].u_sram.u_ram/wd_in[5]   data arrival
   408.6 ^ g_lane[0].u_window.g_bank[0].u_sram.u_ram/clk           (leaf of clk_fill_regs)
    50.0   library hold time
   -82.0   slack (VIOLATED)

The register tree of the fill clock sits behind a chain of nine delay buffers that the
tree builder added to balance it against the gated branches, and the bank was hung on a
leaf of that tree, about 130 ps after its write-data flops. In r6 the banks join nets 22
to 37 ps ahead of their earliest launch (the hook's log).

14,165 of r5's 24,163 scan hops joined flops on different gated clocks. The stitch of r6
leaves 415 such hops on the same placement, which took the endpoints under the hold
margin from 22,436 to 18,514 and the hold buffers from 25,888 to 21,060.

Skew of r6
----------

``make skew`` on r6's tree at SS with placement parasitics (``4_cts.odb``)::

   skew SS func clk: 337.4 ps over 24220 sinks, arrival 465.6 to 803.0 ps
     earliest g_lane[1].u_interp.request[169]$_DFF_P_/CLK
     latest   g_lane[0].u_vertex_store.u_ram.u_ram/clk
   FAIL: clock clk skew is 337.4 ps at SS in mode func, over 80 ps
   skew SS func pclk: 53.5 ps over 983 sinks, arrival 262.0 to 315.5 ps

Diagnosis
---------

* The vertex stores' gated nets clock only their macro. With the pin taken off for the
  tree build they had no sink, got no buffer, and the clock gate then drove the macro
  directly: 803 ps, about 190 ps after the flops that launch into it. This gives the
  worst hold miss (``ce_in``, -105 ps) and the latest sink. From 94ef0d3 such a macro
  keeps its pin through the tree build.
* The tree builder still balances the gated and free branches with chains of delay
  buffers, and most of the remaining spread and hold buffers come from that. The 80 ps
  target needs our own trunk to the local clock gates. Not done.
* The setup misses left after the tree are the clock gates' enables (window row gates,
  the fill root gate), whose clock arrives 100 to 300 ps before the flops that drive
  them.

Not checked on these trees: skew at TT and FF, clock slew.
