Global route with repair (run r11)
==================================

Run r10 reached global routing with a setup slack of -153.5 ps (TNS -51.5 ns) and 1,663
pins over the slew limit, after the tree's repair had left -38.7 ps on placement
parasitics. Timing the same global route once with placement parasitics and once with
the router's gave the cause (OpenSTA, slow corner)::

   estimate_parasitics -placement       worst slack max -56.8   tns max -443.9
   estimate_parasitics -global_routing  worst slack max -153.5  tns max -51513.4

The worst path starts at a window read-stage register whose output drives 23 loads and
29.5 fF; on the global route its slew is 210 ps, and 293 ps at the far load::

   23   29.52  210.43  117.19  681.72 ^ g_lane[1].u_window.read_stage[62]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
               293.88   74.23  755.95 ^ _154555_/A1 (AO21x1_ASAP7_75t_R)

So the placement estimate under-reads the long, high-fanout nets, and nothing repaired
them once the routes were known (SKIP_INCREMENTAL_REPAIR, after run r5's slow stock
repair). Three quarters of r10's router violations lay on M2 and M3
(``route-1.rst``), where global routing had used 40% and 38% of the tracks, and M7 only 2%.

Changes
-------

* ``flow/grt_repair.tcl`` (POST_GLOBAL_ROUTE_TCL) repairs slew and capacitance, then
  setup on the worst 20% of failing endpoints (at most 2,000 moves), then hold at the
  flow's margin of 10 ps, each on global-route parasitics and followed by incremental
  global routing of the moved cells.
* ``flow/grt_pre.tcl`` (PRE_GLOBAL_ROUTE_TCL) sets the layer adjustment to 0.5 on M2,
  0.4 on M3 and 0.2 on M4 to M7 (stock: 0.25 on all).
* ``flow/clock_cleanup.tcl`` removes clock buffers whose output net has no load, after
  the macro clock step of ``cts_post.tcl``. On r10's tree it removed 224 (177 of them
  from the balance step); the tree builder's dummy loads have no output net and stay. A
  first version that counted those as dead removed 2,005 cells and was corrected before
  any run used it.

Run r11 took r10's tree (``4_cts.odb``), removed its dead clock buffers, and ran the
global-route stage with both hooks on 6 threads (flow of 09ea993).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - M2 demand (usage)
     - 497,377 (40.0%)
     - 369,428 (44.8%)
   * - M3 demand (usage)
     - 657,596 (37.9%)
     - 570,674 (42.9%)
   * - M4 to M7 demand
     - 851,541
     - 1,060,954
   * - overflow
     - 0
     - 0
   * - wirelength (um)
     - 1,437,034
     - 1,435,014
   * - setup WNS / TNS before repair
     - -153.5 ps / -51.5 ns
     - -170.2 ps / -22.3 ns
   * - setup WNS / TNS after repair
     - no repair
     - -21.7 ps / -0.25 ns
   * - hold WNS (fast)
     - -43.6 ps
     - -12.1 ps
   * - buffers added at global route
     - none
     - 428 (slew), 28 (setup), 889 (hold)

Slew repair alone took the setup slack from -170.2 to -52.2 ps. Setup repair ended at
-17.5 ps with four endpoints left, a clock gate's enable in lane 0's window the worst.
Hold repair stopped on a window bank's write data (``bank_wdata[9]``, -21.7 ps before
legalisation), where the fakeram's 50 ps hold meets the bank's 30 ps clock lead.

The stage took 91 minutes on 6 threads: pin access 24, global routing 12, the repair
hook 40 and the stock metrics about 10. The stock metrics are now left out
(SKIP_REPORT_METRICS).

Detailed routing
----------------

``make route-part VARIANT=r11 THREADS=8 ROUTE_PART_ITER=2`` routed r11's global route
on 8 threads, beside other runs (route part script of 9fc9e9f). Its first
iteration left a quarter fewer violations than r10's, nearly all of the drop on M2 and
M3::

   r11  [INFO DRT-0199]   Number of violations = 45750.
        [INFO DRT-0267] cpu time = 10:35:47, elapsed time = 01:24:40, memory = 43112.80 (MB), peak = 45167.37 (MB)
   r10  [INFO DRT-0199]   Number of violations = 61129.
        [INFO DRT-0267] cpu time = 12:48:54, elapsed time = 00:55:32, memory = 45399.98 (MB), peak = 47743.50 (MB)

.. list-table::
   :header-rows: 1

   * - first iteration
     - r10
     - r11
   * - shorts on M2 / M3
     - 5,813 / 1,938
     - 3,015 / 861
   * - end-of-line keep-out on M2 / M3
     - 16,569 / 2,935
     - 11,805 / 1,322
   * - metal spacing on M3
     - 4,017
     - 2,734
   * - wire on M2 / M3 (um)
     - 239,447 / 398,782
     - 194,020 / 349,417
   * - router CPU time
     - 12 h 49 min
     - 10 h 36 min

M4 took more of the wire and a few more violations (1,161 shorts against 1,033).

The second iteration left 7,054 violations against r10's 11,289, in 14 h 51 min of
router CPU time against 16 h 38 min::

   r11  [INFO DRT-0199]   Number of violations = 7054.
        [INFO DRT-0267] cpu time = 14:50:42, elapsed time = 02:01:13, memory = 44791.60 (MB), peak = 45942.47 (MB)

The part was saved as ``5_2_route_part.odb``; no later iteration, fill or sign-off ran
on it.
