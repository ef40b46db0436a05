Wide leaf clock nets in lane 1's fill buffer
============================================

The clocks check's slew item fails on the release layout at TT on 311 clock pins (150.4
ps against 60 ps), all in lane 1's fill-buffer entries, whose leaf nets drive 12 to 18
flops over 71 to 85 um (``runs/release-1.rst``). Two trials with a smaller sink
clustering diameter and size had left those nets exactly as they were.

Cause
-----

We built the tree again on the release placement with the flow's hooks, on one thread,
and dumped every net below the entry gates after the tree builder, after its detailed
placement and after each part of ``cts_post.tcl`` (trunk trim, balance, macro pins,
cleanup). The nets are wide because of where their drivers stand, and the tree builder
puts them there:

* right after ``clock_tree_synthesis`` lane 1's leaf buffers already sit in the channel
  between banks 2 and 3 (x 234 to 237 um) and on the banks' top edge (y 162 to 166 um),
  27 to 59 um from the flops of the right half of ``g_entry[2]``;
* detailed placement moves them 7 um at most, and the trunk trim, the balance step, the
  macro pins and the cleanup leave all 96 of lane 1's leaf nets as they were (same nets,
  flops and driver positions); the saved ``4_cts.odb`` of the release run matches;
* with ``-no_obstruction_aware`` the builder assigns the same flops to the same leaves,
  and the drivers stand a median 6 um from their flops instead of 34 um.

The builder's obstruction-aware mode moves the H-tree's branch points off the macros.
An entry gate's 138 flops spread over about 110 x 62 um across three bank columns, so
most branch points fall on a bank and are moved to its edge, and the leaves follow them.
The sink clustering options did not reach these nets because the builder clusters sinks
ahead of the H-tree only on nets of about 200 registers or more (201 to 336 here); the
138-flop entry nets are split by the H-tree alone. On the routed release layout the leaf
nets whose driver stands over 30 um from its flops carry about twice the wire
capacitance of the others (12 to 13 fF against 6 to 7 fF).

Figures
-------

Placement estimates (``set_wire_rc -clock -layer M5``) after the cleanup step, before
timing repair:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's tree builder settings
     - ``-no_obstruction_aware``
   * - slew at TT in lane 1's entries
     - 58 to 107 ps
     - 25 to 29 ps
   * - clock pins over 60 ps at TT, design
     - 321
     - 2
   * - leaf nets with the driver over 20 um from its flops
     - 218
     - 34
   * - register arrivals at SS, 5th to 95th percentile
     - 25.4 ps
     - 27.1 ps
   * - latest group after the balance step
     - 65.6 ps late
     - 37.6 ps late

The two pins left over 60 ps are a ``clk_split`` leaf whose flops span 33 x 98 um (99
ps) and ``u_grid.waiting_cfg[181]`` (66 ps). The estimate reads low against the routed
layout (106.6 ps worst on the release tree against the sign-off's 150.4 ps).

A script that split every wide leaf net after the builder and put each part's buffer at
its flops' centroid also fixed the slews (393 nets, 169 buffers), but the balance step
then spread the register arrivals at SS from 25 to 56 ps, for a reason not found. It is
not in the flow.

Change
------

``CTS_ARGS`` carries ``-no_obstruction_aware``. Its first run through timing repair is
trial t6 (``runs/margin-1.rst``). Not checked: the option's routed slew and skew, its
effect on hold buffers, and why the sign-off flags lane 1 only, when lane 0's entries
show the same driver offsets.
