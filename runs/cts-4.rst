Designed clock trunk
====================

Three attempts on the tree so far tuned the tree builder and balanced after it
(``cts-1.rst`` to ``cts-3.rst``), and the release layout read 128.7 ps of skew at SS
against the specification's 80 ps. This attempt builds the trunk itself
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, c431bba), as the specification's Clock tree
section describes: root gates at their sinks' centroid, a buffered trunk from the port
to each root gate and to four ungated taps, the tree builder only below the taps, and a
trim chain at each tap ahead of the balance step. The written plan was reviewed first
(the design review's Clock trunk section); its findings T6 to T9 changed the plan.

Trials
------

Both trials ran the clock tree stage on a placed netlist of the per-pair hit check
(``rtl-2.rst``), synthesized with ``-nofsm`` and placed on four threads, on placement
parasitics with M5 clock wires.

* The first trial let the tree builder repair clock nets. It cloned lane 1's root gate,
  put the copy at (55.9, 152.0) um, about 100 um from its branch, and hung 32 of the
  gate's 50 loads on it. Those registers came 550 ps late, the balance step could not
  reach them ("has no earlier net"), and hold repair stopped at -514 ps with 2,329
  buffers. The tree builder does this with or without ``-repair_clock_nets``, for a
  gate whose loads are far apart.
* Since then a root gate whose loads form two groups more than 100 um apart gets a
  copy of our own on its own branch (lane 1: 18 of 50 loads, fill: 203 of 562), and the
  root gates and trunk are held (dont_touch) while the tree is built.

The second trial (e4) against the earlier tree on the same RTL (e1, the flow's own
synthesis, placed and built on five threads):

.. list-table::
   :header-rows: 1

   * - figure
     - earlier tree (e1)
     - designed trunk (e4)
   * - trim chain buffers
     - none
     - 67 in three rounds
   * - balance target
     - 621.4 ps
     - 536.2 ps
   * - group means after balancing
     - 10.0 ps early to 42.3 ps late
     - 9.3 ps early to 58.3 ps late
   * - balance buffers and moves
     - 1,067, 287 moves
     - 1,363 with the trim, 213 moves
   * - hold buffers
     - 6,431
     - 7,501
   * - setup after the stage
     - -202.2 ps (fill root gate's enable)
     - -87.2 ps (fill root gate's enable)
   * - skew at SS (``make skew``, placement, platform clock wires)
     - 124.2 ps, 1st to 99th percentile 602 to 686 ps
     - 142.7 ps, 1st to 99th percentile 507 to 617 ps

Branch by branch with M5 clock wires (e4), the register arrivals' medians lay from
521 to 564 ps, and the whole range from 505 to 600 ps, about the 95 ps range of the
earlier tree (561 to 659 ps). ``make skew`` estimates clock wires with the platform's
51 ohm/um, which the trunk's long M5 branches pay more for than the earlier tree's
short ones, so only a routed layout settles which tree is better.

The root gates' enables are the worst setup paths of both trees. The enable registers
sit in the frame controller and are clocked at a leaf, about 350 ps after the root
gates, and the gates now stand far from them. Clocking those registers earlier, or
registering each enable beside its gate, was not tried.

Not done: a routed layout of the trunk on the frozen hit check (run r14 carries
it, ``route-5.rst``); a trim that aims at the balance step's target rather than the
latest branch; clock nets with a routing rule of their own.
