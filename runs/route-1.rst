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

Where the first part's violations lie
-------------------------------------

The 43,198 violations of the first part's report, counted by their lower left corner in
20 um squares (x to the right, y upwards, in um; read from ``5_route_part_drc.rpt``)::

         0    20    40    60    80   100   120   140   160   180   200   220   240   260   280   300
   200   0     0     0     0     1     0     5    35     0     0   102    85   149    87     0     0
   180   0     0     0   271   362   191   286   367    58   568   892  1104  1232   657   328     1
   160 119   325   407   221   480   450   376   448   349   744   936  1224  1314   715   488     3
   140 197   393   184   129   166   112     0   194     0   158     0   268   130   247     0     0
   120 277   402   120    95   105   117     0   111     0   131     0   152    78   342     0     0
   100 587   436   202   114   110    54     0   130     8    90     0    93    45    58     0     0
    80 392   737   237    93    44    74     0   176     0   105    41   124    92   361   187     0
    60 313   431   440   335   323   304   396   291   401   453   379   450   364   246   219     3
    40 314   392   386   346   216   386   293   326   739   916  1094   756   516   308   282     0
    20 418   331   273   438   157   129   246   224   425   599   558   407   362   129   199     7
     0 136    63    30    49     6    25    90   104   191   615   291     0     0     0     0     0

Two places stand out: the band above the macros at the right (x 180 to 280, y 160 to
200, up to 1,314 in a square) and the band below them in the middle (x 160 to 220, y 20
to 60). The middle rows between the macro columns hold few. In the global-route
database the right band has 12,158 cells on 58% of its area and 22.5 pins per um2, the
lower one 9,299 cells on 59% and 23.1 pins per um2, and the left edge (x 0 to 40, y 80
to 140, about 400 violations a square) 8,861 cells on 62% and 20.6 pins per um2. Cell
density alone therefore does not explain the difference; the wires that cross those
bands were not examined. Of the 72,687 net names in the violations, 4,758 are VDD or
VSS and 7,673 clock nets.

Run r10, last part from the global route
----------------------------------------

``make route-part VARIANT=r10 THREADS=15 CPUS=0-14 ROUTE_PART_ITER=2 ROUTE_PART_LAST=1``
(flow 2fb02f9, whose flow files equal 5b6a4a3's but for ``route_part.tcl``) ran two
router iterations from the global route and wrote ``5_2_route.odb`` with the violations
left. Iteration 0 repeated the first part exactly (61,129 violations after 55 minutes,
the same counts at each tenth); iteration 1 took 74 minutes and left 11,289::

   [INFO DRT-0199]   Number of violations = 11289.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    295      0    131      0     14      0      2
   EOL                  0    650      0    207      0    192      0      9      0      1      0
   Metal Spacing      305    278      0   1783      0    270      0     39      0      2      0
   Recheck             12    599      0    557      0     89      0      0      0      0      0
   Short                0    550     15    458      2    258      0     13      0      0      0
   eolKeepOut           0   2949      0    713      0    833      0     60      0      3      0
   [INFO DRT-0267] cpu time = 16:37:51, elapsed time = 01:13:51, memory = 44529.76 (MB), peak = 47764.16 (MB)

Pin access and guides took about 20 minutes, the whole part 2 h 47 min. In iteration 1
up to 14 GB went to swap, so a second swap file of 16 GB was added by hand under
``/var/cache`` while it ran (40 GB of swap in all). The count fell by a factor of 5.4 in
one iteration; later iterations rip up only around violations and usually take less
time, so a whole route probably needs several more hours on this machine, which did not
fit the session. The layout therefore goes to fill, finish, GDS and the whole sign-off
with these violations, which the sign-off's drc and lvs report.
