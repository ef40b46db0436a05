Routing of run r6
=================

Run r6 (``cts-2.rst``) went on from its tree to global and detailed routing with the
flow of 0f47be4. Global routing does no repair there (SKIP_INCREMENTAL_REPAIR).

Global routing
--------------

The global router needed no more than its usual extra iterations and ended with no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1244888        504917           40.56%             0 /  0 /  0
   M3             1736588        664818           38.28%             0 /  0 /  0
   M4             1332348        383244           28.76%             0 /  0 /  0
   M5             1409605        230407           16.35%             0 /  0 /  0
   M6             1018836        222969           21.88%             0 /  0 /  0
   M7             1092434         34664            3.17%             0 /  0 /  0
   Total          7834699       2041019           26.05%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1469351 um

Pin access took 22 minutes and routing 9, on 7 threads.

Detailed routing
----------------

On 14 threads the router's memory grew through its first pass until the kernel ended it,
at 70% of that pass::

   Number of components:     162615
   Number of nets:           153940
       Completing 20% with 0 violations.
       elapsed time = 00:06:09, memory = 30653.43 (MB).
       Completing 50% with 14400 violations.
       elapsed time = 00:20:24, memory = 41226.48 (MB).
       Completing 70% with 27423 violations.
       elapsed time = 00:37:43, memory = 42307.54 (MB).
   Command terminated by signal 9
   Elapsed time: 56:36.02[h:]min:sec. CPU time: user 42987.25 sys 525.36 (1281%). Peak memory: 48991252KB.

The machine has 48 GiB and no swap. Run r5 (165,355 instances) was routed on 8 threads
earlier, until it was stopped by hand at 40% of its first pass. It had reached 35.7 GB
there, about what r6 used at that point on 14 threads, so the thread count is not the
main term.

Diagnosis and next steps
------------------------

* The router holds about 49 GB for 162,615 instances, of which 21,060 are hold buffers
  and 310 delay buffers of the tree. A tree with less spread needs far fewer hold
  buffers (``cts-2.rst``).
* Until then, detailed routing needs swap on this machine. A second attempt ran with a
  24 GB swap file made by hand under ``/var/cache`` (``DETAILED_ROUTE_END_ITERATION`` =
  4, 14 threads). Its first pass finished in 66 minutes with up to 5 GB in swap::

      Completing 100% with 45503 violations.
      elapsed time = 01:05:53, memory = 46192.06 (MB).
      [INFO DRT-0199]   Number of violations = 60355.
      [INFO DRT-0267] cpu time = 14:15:39, elapsed time = 01:06:09, memory = 45884.55 (MB), peak = 47803.71 (MB)

  The later passes were stopped after the first, so no routed database was written. The flow does not make the swap file itself yet.

Not run: fill, the final report, GDS, the whole ``signoff`` run, and the project's
checks on a final netlist.

Run r10, first part of detailed routing
---------------------------------------

``make route-part VARIANT=r10 THREADS=15 ROUTE_PART_ITER=1`` (flow 5b6a4a3) ran the
router's first iteration on r10's global route (148,588 instances) and saved
``5_2_route_part.odb`` (``5_2_route_part.log``): pin access and guides about 20 minutes,
the first iteration 56 minutes, peak 47.7 GB with the swap file in place, and 43,198
violations left (r6's first pass: 60,355)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    730      0    497      0     60      0     13      0
   EOL                  0      0   3192      0    892      0    503      0     28      0      9      0      2
   Metal Spacing      498      0   1572      0   4017      0   1146      0    275      0     55      0      3
   Recheck             23      0   7901      0   5548      0   1672      0    414      0    153      0     23
   Short                0      1   5813    272   1938     53   1033     64    276     29    204     15      8
   eolKeepOut           0      0  16569      0   2935      0   2528      0    129      0     30      0      6

The next part starts from that database.

A next part restarts the router
-------------------------------

The router has no option to resume its schedule. On the ORFS gcd example (asap7), a
part of two iterations from global route left 9 violations; a second part loaded that
database, redid pin access and track assignment, and began again at iteration 0,
which rips up and reroutes every net (its count starts from 0 and rises through the
pass, as in a first pass)::

   first part   Start 0th optimization iteration. ... Number of violations = 63.
                Start 1st optimization iteration. ... Number of violations = 9.
   second part  Start 0th optimization iteration.
                    Completing 10% with 0 violations.
                    ...
                [INFO DRT-0199]   Number of violations = 13.

Its iteration 0 took 13 s of CPU against 20 s in the first part, so the saved wires
help, but at full size a further part costs pin access and a full first iteration,
about 75 minutes on 15 threads, before it gains anything. Parts are therefore few and
long. ``ROUTE_PART_LAST=1`` makes a part the last one: its database becomes
``5_2_route.odb`` with whatever violations remain, so that fill, finish, GDS and the
whole sign-off can run on a layout that is not yet clean.

At full size the second part of r10 did not get that far. It loaded the first part's
database, redid pin access (about 20 minutes) and stopped 20% into its iteration 0::

   [ERROR DRT-1231] Pin g_lane\[1\].u_fill_buffer.g_entry\[1\].data\[121\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin g_lane\[1\].u_window.g_row\[15\].own1\[1\]$_SDFF_PP0_/SI does not have access point
   Error: route_part.tcl, 42 DRT-1231

The saved wires of other nets block those pins' access points. Destroying the wires of
the nets concerned and starting again might pass, but each attempt costs about 25
minutes and shows only the pins met so far. The next part was therefore started from
the global route (the first part's database kept aside as ``5_2_route_part1.odb``), with
two iterations and ``ROUTE_PART_LAST=1``.
