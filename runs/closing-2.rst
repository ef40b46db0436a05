Closing run r16: the repaired RTL
=================================

r16 is ``make signoff`` at 6c78a3f (the RTL repairs of ``rtl-3.rst``) from an empty
build folder, on a machine of 15 cores at 2.0 GHz and 47.2 GiB without swap, started at
02:16 on 2026-12-28. The flow ran on 14 threads, first on cores 7 to 14 while bench
work used cores 0 to 6, and from global routing on cores 0 to 13.

This record covers the stages that had finished when the session's work was committed.
Detailed routing was still running, so r16 has no routed layout and no sign-off yet.

.. list-table:: Stage times (from the flow's logs) against r15
   :header-rows: 1

   * - stage
     - r16
     - r15
     - peak memory (r16)
   * - synthesis
     - 9 min 10 s
     - 4 min 17 s
     - 0.8 GB
   * - floorplan, macros, taps, grid
     - 2 min 40 s
     - 1 min 11 s
     - 1.7 GB
   * - placement: global (timing-driven), repair, detailed
     - 1 h 8 min 30 s
     - 33 min 40 s
     - 2.7 GB
   * - clock tree (trunk, tree builder, repair, balance, cleanup)
     - 34 min 33 s
     - 21 min 18 s
     - 3.0 GB
   * - global route with its repair
     - 1 h 20 min 26 s
     - 54 min 21 s
     - 5.3 GB

Every stage took 1.5 to 2.1 times as long as in r15. The global placement's timing-driven
resizing alone, which runs on one thread, took most of its hour.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - point
     - r16
     - r15
   * - hold buffers of the clock-tree stage (10 ps margin)
     - 4,837
     - 7,390
   * - after the clock-tree stage, placement parasitics
     - setup +20.8 ps, hold +10.0 ps
     - not in this record
   * - global route, incremental routes after repair
     - setup +19.4 ps, hold -8.1 ps
     - not in this record
   * - final fresh global route
     - setup -89.5 ps, TNS -4.13 ns, hold -7.0 ps
     - setup -8.6 ps, TNS -0.009 ns, hold -19.3 ps

The repair on the first fresh global route ended at +20.3 ps with 313 hold buffers. The
final fresh route after it read 109.8 ps worse in setup. r15's records note the same
kind of gap between a repair and its final fresh route (64 ps of setup on a trial);
here it is wider. The worst paths of that route were not read.

Detailed routing started at 05:35 on these guides, on 14 threads. Its iteration 0
ended at 06:53 with 21,076 violations (r15 needed 1 h 35 min for iterations 0 to 5),
while a clean-checkout run of ``make ci`` and bench work shared the machine.
