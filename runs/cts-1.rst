First clock tree and global route
=================================

Run r4 (RTL 025097b, placed at WNS -253 ps, ``place-3.rst``) went on through the clock
tree and global routing with our own hooks:

* ``cts_pre.tcl`` sets the clock wires to M5, moves the four root gates (grid, fill and
  the two lanes) next to the ``clk`` port and takes the ten macro clock pins off their
  nets.
* ``cts_post.tcl`` hangs each macro clock pin on the leaf net of its own clock whose
  driver is nearest, reads the SDC again with the tree built (the port delays count
  from the mean arrival), and repairs setup on the worst 20% of the failing endpoints
  and hold in full.

Setup repair after the tree was left out of this run (``CTS_SETUP_REPAIR=0``): a first
attempt ran over 40 minutes with the worst slack stuck at -304.7 ps, and was stopped.
Global routing ran with ``SKIP_INCREMENTAL_REPAIR=1``. Detailed routing was not started,
because setup and hold are far from met.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree and hold repair
   * - WNS at SS (ps)
     - -253
     - -648
   * - hold WNS (ps)
     - not timed
     - -181
   * - TNS (ns)
     - -596
     - -907
   * - design area, utilization
     - 32,854 um2, 55%
     - 33,943 um2, 57%

Lines from the clock tree step and from global routing::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 368 delay buffers
   [INFO RSZ-0046] Found 22025 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 18931 hold buffers.
   worst slack max -648.47
   worst slack min -180.61
   Total          7645692       1948345           25.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1412988 um

Global routing has no overflow, with 40% use of M2 and M3 and 25% overall.

Diagnosis
---------

The tree is the cause of both the hold repair and the loss of setup. Timed at SS with
placement parasitics and the clock wires on M5, the 22,150 ``clk`` registers see
580 to 797 ps of insertion delay, a spread of 217 ps against the 80 ps target:

* The tree builder splits each gated net into a tree for the clock gates it feeds and
  a tree for its registers, and then balances them with chains of delay buffers. The
  ungated registers wait behind 30 of them (about 500 ps) before their own five
  levels.
* The fill root gate's clock pin is at 237 ps, and the 130 local gates below it (row,
  bank and entry gates) are reached only at 510 to 590 ps, so the gated branches set a
  latency of about 750 ps that everything else is padded to.
* Scan chains stitched by location join registers on different branches, and their
  shift paths then see the spread as hold violations (worst -181 ps on SI pins). The
  18,931 hold buffers come from these, and they cost the functional paths the setup
  slack lost between placement and this point.

The tree builder's clustering of the clock gates decides most of that depth. The same
placed database, built again with other clustering of the gates and of the registers,
gave these ``clk`` insertion delays (SS, placement parasitics, in ps):

.. list-table::
   :header-rows: 1

   * - tree builder options added
     - min
     - 1st percentile
     - median
     - 99th percentile
     - max
   * - none (run r4)
     - 580
     - 588
     - 650
     - 776
     - 797
   * - gates clustered 8 within 40 um
     - 444
     - 463
     - 521
     - 606
     - 693
   * - gates clustered 4 within 20 um
     - 494
     - 500
     - 553
     - 607
     - 651
   * - gates clustered 2 within 10 um
     - 507
     - 512
     - 565
     - 636
     - 712
   * - gates 4 within 20 um, buffers every 60 um
     - 501
     - 519
     - 581
     - 708
     - 726
   * - no insertion delay
     - 211
     - 344
     - 540
     - 617
     - 634

Leaving the root gates where placement put them (about 80 um west of the clock port
and up to 118 um north of it) gave the same figures to 0.1 ps, which suggests that the
move in ``cts_pre.tcl`` does not reach the tree; that was not examined further. The flow now
clusters the gates four within 20 um; the spread is still about twice the target.

Within one unit of one lane the registers spread over 30 to 120 ps (the filter 652 to
694 ps, the fill buffer 596 to 667 ps, the window 581 to 698 ps). The next tree is our own
trunk to the local gates (``clock_tree_synthesis -clk_nets`` below it), with the depth
of every gated branch made equal by construction rather than by delay chains, and the
scan stitch kept within one gated branch where it can be.

Sign-off tools were not run on r4.
