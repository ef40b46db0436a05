Release run: from an empty build folder to GDS
==============================================

``make signoff`` was run from an empty build folder on a new machine (15 cores, 48 GB,
a 24 GB and a 16 GB swap file made by hand), on 14 threads: the flow to the finished
layout at 7151f4d (its flow stage inputs are unchanged at f07ef96), then the
threshold-voltage ECO and the sign-off at f07ef96. Every stage up to the clock tree
gave the same figures as the earlier release run that was stopped during global
routing (setup -1.1 ps after placement; -34.0 ps and hold +10 ps after the tree).

Stage times (``Elapsed time`` of each log):

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory
   * - synthesis (``1_2_yosys``)
     - 4 min 18 s
     - 0.8 GB
   * - floorplan and placement
     - about 11 min
     - 2.2 GB
   * - clock tree (``4_1_cts``)
     - 16 min 31 s
     - 3.0 GB
   * - global route with repair (``5_1_grt``)
     - 24 min 20 s
     - 5.1 GB
   * - detailed route (``5_2_route``)
     - 1 h 38 min 53 s
     - 49.0 GB (up to 17 GB in swap)
   * - fill and final report
     - 6 min 16 s
     - 5.4 GB

Global route
------------

No overflow, 27.2% of the resource used, 1,431,202 um::

   M2              825251        369493           44.77%             0 /  0 /  0
   M3             1330416        568672           42.74%             0 /  0 /  0
   M4             1344955        457787           34.04%             0 /  0 /  0
   M7             1252157         43704            3.49%             0 /  0 /  0
   Total          7333464       1995337           27.21%             0 /  0 /  0

``flow/grt_repair.tcl`` on global-route parasitics, slow corner for setup and fast for
hold: setup -118.17 ps (TNS -23.6 ns) before repair; slew repair inserted 393 buffers
and resized 20 cells; setup repair on the worst 20% of 720 failing endpoints ended at
-11.8 ps with 4 endpoints left; hold repair inserted 1,046 buffers, after which setup
read -43.6 ps (TNS -63 ps) and hold +1.85 ps.

Detailed route
--------------

The router ran to its bound of 20 iterations (``DETAILED_ROUTE_END_ITERATION``)::

   [INFO DRT-0199]   Number of violations = 46386.
   [INFO DRT-0267] cpu time = 05:02:25, elapsed time = 00:23:10, memory = 43557.32 (MB), peak = 47762.17 (MB)
   [INFO DRT-0199]   Number of violations = 7130.
   [INFO DRT-0267] cpu time = 07:25:11, elapsed time = 00:35:01, memory = 45276.20 (MB), peak = 47815.21 (MB)
   [INFO DRT-0199]   Number of violations = 4960.
   [INFO DRT-0267] cpu time = 04:52:47, elapsed time = 00:22:32, memory = 41261.07 (MB), peak = 47815.21 (MB)
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0267] cpu time = 02:24:56, elapsed time = 00:11:08, memory = 40933.28 (MB), peak = 47815.21 (MB)
   [INFO DRT-0199]   Number of violations = 2.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 19:59:34, elapsed time = 01:33:58, memory = 40936.05 (MB), peak = 47815.21 (MB)

Iterations 5 to 20 left the last violation in place, one M4 spacing between the lane 0
vertex store's macro and a wire of lane 1's tile setup::

   violation type: Metal Spacing
           srcs: inst:g_lane\[0\].u_vertex_store.u_ram.u_ram net:g_lane\[1\].u_tile_setup.corner_next\[128\]
           bbox = (69.2920, 119.7600) - (69.3160, 119.8080) on Layer M4

The first iteration left 46,386 violations (r11: 45,750), most of them on M2 (12,192
end-of-line keep-out, 7,204 recheck, 3,090 shorts). Against r10 and r11, which ran
two iterations in 2 h 10 min to 3 h 26 min on 8 to 15 threads, the whole route took
1 h 39 min here on 14 threads; the earlier figures were taken on another machine.

The final report counts 149,651 cells without fill (22,628.7 um2 of standard cells
with taps, 12,640.3 um2 of macros: 35,269.0 um2, 58.3% of the 60,529 um2 core) and
179,431 fill cells. Its IR analysis, fed from every top strap, read 7.47% on VDD and
7.82% on VSS at the slow corner; sign-off's ``ir`` check is the one that counts.

``route-release.png`` is the final report's routing picture (``final_routing``),
scaled down.

Threshold-voltage ECO
---------------------

``make signoff`` then ran ``scripts/eco_stage.sh`` (``ECO_MODE=vt``, the flow's
extraction, 14 threads) into ``release_eco``. On the routed layout, slow corner for
setup and fast for hold, 187 endpoints failed setup::

                            before        swapped
   setup WNS (ps)           -117.2          -37.9
   setup TNS (ps)          -3296.9         -158.3
   hold WNS (ps)              -8.4           -8.4
   slew violators              486            457
   cap violators                 0              0
   cells                    149651         149651
   cells swapped 151, none added, removed or moved
   step extract                  57 s
   step repair_setup_vt          41 s

Fourteen endpoints still fail, the worst lane 1's window ``hit`` register (-37.9 ps).
The final report and GDS of ``release_eco`` took 12 minutes more.

That first ECO (f07ef96) wrote the resizer's own database, in which the wires of the
506 nets on swapped cells were gone. The sign-off run on it found them as 506 opens
(``lvs``) and 506 loaded nets without parasitics (``parasitics``); it was stopped
after 20 minutes, and its figures are not used. The ECO now applies the same swaps in
a second session with ``swapMaster`` (6a5085a, ``eco-2.rst``), and ran again from
the same routed layout with the same table and::

   cells swapped 151, none added, removed or moved; wires of 140976 nets unchanged
   ECO step apply took 171 s Global route had read
-43.6 ps where the routed layout reads -117.2 ps before the ECO; which nets the router
lengthened was not read.
