Clock balance after the tree (r6 placement, run r7)
==================================================

The tree builder's own balancing of gated against free branches left run r6's clock
sinks spread over 337 ps at SS (``cts-2.rst``). ``flow/clock_balance.tcl`` (39c2786)
now runs in ``cts_post.tcl`` after the tree is built and before the macros rejoin it.
It groups the sinks by local clock gate and by register net of the root gates' trees,
and brings each group's mean arrival to one target: early groups get a chain of
``BUFx2_ASAP7_75t_L`` ahead of the gate's CLK pin or of the net's driver, late ones
move their pin to an earlier net of the same tree.

Trials on r6's placement
------------------------

Each trial read r6's ``3_place.odb``, ran ``cts_pre.tcl`` (with 94ef0d3) and the
tree builder with the flow's ``CTS_ARGS``, then the balance step and the macro step
of ``cts_post.tcl``, and no timing repair. Arrivals are at SS with placement
parasitics and clock wires on M5, over the 24,220 clock pins of registers and macros
on ``clk`` (the set that ``make skew`` reads). Scratch scripts outside the repository
did the trials; the committed step is the last version.

.. list-table::
   :header-rows: 1

   * - trial
     - target (ps)
     - chain buffers
     - moves
     - earliest
     - 1%
     - median
     - 99%
     - latest
     - spread (ps)
   * - no balance
     - 
     - 0
     - 0
     - 459.7
     - 467.8
     - 561.0
     - 663.1
     - 716.9
     - 257.2
   * - latest register net
     - 646.8
     - 2,616
     - 363
     - 613.9
     - 634.7
     - 650.3
     - 675.7
     - 703.1
     - 89.2
   * - fixed target
     - 630.0
     - 2,194
     - 70
     - 592.7
     - 618.3
     - 632.7
     - 671.0
     - 683.4
     - 90.7
   * - median of the groups
     - 555.8
     - 668
     - 430
     - 520.3
     - 544.1
     - 560.9
     - 613.0
     - 645.7
     - 125.4
   * - committed step (5b6a4a3)
     - 569.5
     - 899
     - 434
     - 522.6
     - 559.2
     - 573.9
     - 612.6
     - 635.1
     - 112.5

What the trials showed:

* An earlier version put the chain between a register net and its registers, so that
  a small buffer drove up to 18 flops: it added 55 to 80 ps a stage where 19 were
  counted. Register nets now keep the tree's buffer as their driver, and the chain
  goes ahead of it.
* The macro step had hung window banks (25 fF clock pins) on chain nets, which made
  the registers on those nets 40 ps later. Macros now join only nets that the tree's
  own buffers drive.
* The last two trials left the output buffer's sixteen slot gates 42 and 65 ps late.
  Their trees take 120 ps from CLK to the registers, against 80 to 100 elsewhere,
  and the earlier nets lie far from them. Most of the remaining spread is theirs.
* Moving a group and then giving it a chain in the same round made groups move back
  and forth (363 moves for about 100 late groups). Moves now come only ahead of the
  chains of a round, and only for groups late by more than 0.6 of a chain buffer.

The committed step takes the 75th percentile of the groups' means as the target and
runs six rounds. In its trial (last row, with the macro step of 5b6a4a3) the earliest
sinks are macros, clocked 30 ps ahead of their launching flops by design: the window
banks at 521 to 554 ps and the vertex stores at 537 and 544 ps. The registers run
from 550.8 to 635.1 ps (84 ps). The latest are the 164 registers straight on the clock
port's tree (563.9 to 635.1 ps, behind 28 levels of the tree builder's buffers), the
output buffer's write gate (626.8 ps) and its slot gates (about 613 ps).

Run r7
------

Run r7 (flow 39c2786, RTL 7f256cd) took r6's placement through the tree with the
balance step, setup repair bounded at 2,000 moves and hold repair to 20 ps at both
corners (``4_1_cts.log``).

* Balance: target 569.5 ps, 912 chain buffers, 435 moves; group means from 11.5 ps
  early to 74.3 ps late.
* Setup after repair: WNS -38.2 ps, TNS -0.53 ns (r6: -69.7 ps, -0.73 ns).
* Hold: 17,703 endpoints under the 20 ps margin before repair (r6: 18,514), 19,948
  hold buffers (the flow's count), worst -207 ps after repair.
* Skew (``make skew`` on ``4_cts.odb``, placement parasitics): 205.1 ps at SS (arrivals
  532.7 to 737.7 ps) and 230.3 ps at FF, in both modes. Both ends are macros: the lane 1
  vertex store earliest and window bank 0 of lane 0 latest. Over all sinks (the
  analysis script that made the table above) 1% to 99% run from 541.2 to 631.0 ps at
  SS. The registers of the local gates run from 533.9 to 635.5 ps; the output
  buffer's slot gates are about 60 ps after the target. The fill root's own sinks,
  registers and banks together, were not split up.

The worst hold paths, timed again at FF alone with placement parasitics, end at window
bank write data (1,275 endpoints under 0 ps: 896 ``wd_in``, 53 ``addr_in``, 278 ``D``,
37 ``SI``). The macro step had hung three banks of lane 0 directly on one net whose
driver stood about 300 um away, after the step stopped using chain nets; their clock
pins came 200 ps after that driver::

   31.4  315.3 ^ wire4595/Y (BUFx16f_ASAP7_75t_SL)
  200.3  515.6 ^ g_lane[0].u_window.g_bank[0].u_sram.u_ram/clk (fakeram_256x128)
  ...
 -195.6   slack (VIOLATED)

From cf27b19 each macro gets a ``BUFx12f`` of its own at its clock pin, fed from a net
whose driver stands within 40 um (else 80 or 160), and hold is repaired to 10 ps
instead of 20, since nearly every short path between flops was under 20 ps.
Run r7 was stopped after its tree; it has no global route.

Run r10
-------

Run r10 (flow 5b6a4a3, RTL 7f256cd) took r6's placement through the tree with the
committed balance step, the macro step with a buffer per macro placed in four passes,
setup repair bounded at 2,000 moves and hold repair to 10 ps at both corners
(``4_1_cts.log``; 57 minutes on 12 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
     - r10
   * - instances after the tree and repair (counted in ``4_cts.odb``)
     - 162,615
     - 162,427
     - 148,588
   * - standard-cell area without tap cells (um2)
     - 23,294
     - 23,293
     - 22,286
   * - hold buffers
     - 21,060
     - 19,946
     - 6,104
   * - endpoints under the hold margin before repair
     - 18,514 (20 ps)
     - 17,703 (20 ps)
     - 3,229 (10 ps)
   * - setup WNS / TNS after repair (ps)
     - -70 / -734
     - -38 / -526
     - -39 / -167
   * - hold WNS after repair, as the flow reports it (ps)
     - -105
     - -207
     - +10 (the margin)

Timed again at FF alone with placement parasitics and clock wires on M5, one r10
endpoint is under 0 ps of hold (-2.4 ps, a window bank's ``wd_in``).

The macro step's last pass left the window banks between 3 ps early and 24 ps late
against their aim of 30 ps ahead of the launching flops: banks 0 and 1 of lane 0 share
one net and their pins came at 555 ps for aims of 531 and 538 ps.

Skew of r10 (``make skew`` on ``4_cts.odb``, placement parasitics), in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - clk skew (ps)
     - arrivals (ps)
     - earliest
     - latest
     - pclk skew (ps)
   * - SS
     - 129.7
     - 523.1 to 652.8
     - window bank 2 of lane 0
     - an output buffer slot register
     - 53.5
   * - TT
     - 133.5
     - 390.6 to 524.1
     - lane 1 vertex store
     - an output buffer slot register
     - 46.1
   * - FF
     - 142.4
     - 314.6 to 457.0
     - lane 1 vertex store
     - an output buffer slot register
     - 43.3

``make skew`` estimates clock wires with the platform's clock resistance (51 ohm/um),
while the flow estimates them on M5 (19 ohm/um) and routes clock nets on M4 to M7. With
clock wires on M5 (the analysis script) the r10 sinks run from 502.8 to 637.0 ps at SS;
the registers behind local gates from 533.5 to 610.4 ps. The widest group is the fill
root gate's own: 369 sinks, registers and window banks, behind 10 to 17 levels of the
tree builder's buffers, from 502.8 to 637.0 ps. Neither estimate is the routed figure.

Global routing of r10 (``5_1_grt.log``, 30 minutes on 12 threads) ended with no
overflow, 25.6% of the resource used (M2 40.0%, M3 37.9%, M4 28.7%, M5 15.8%, M6 21.8%,
M7 2.3%), against 26.1% on r6.

Next steps for the tree, not done: split the fill root gate's own sinks into nets that
the balance step can move, see whether setup repair's 33 clones after the step touch
clock gates, aim the output buffer's slot gates at nets near them, and estimate clock
wires in ``make skew`` as the flow does.
