Detailed routing memory, and run r14 routed
===========================================

Run r14's detailed routing, fill, the threshold-voltage ECO, a whole sign-off and the
project's own checks, and what sets the detailed router's memory.

The router's memory
-------------------

Detailed routing had peaked at 47.7 to 49 GB on every full-size run, whatever the thread
count (``runs/route-1.rst``, ``runs/route-5.rst``), which needs swap on a machine of
47.2 GiB (49,487,520 kB).

What the memory follows
~~~~~~~~~~~~~~~~~~~~~~~

One first router iteration was run on the release run's global route (the database of
``runs/route-3.rst``), 14 threads, with jemalloc preloaded
(``LD_PRELOAD=libjemalloc.so.2``), and the process's resident size read every 15 s.
The router's own lines::

       elapsed time = 00:01:00, memory = 16935.21 (MB).
       elapsed time = 00:02:05, memory = 28254.45 (MB).
       elapsed time = 00:03:31, memory = 13278.75 (MB).
       elapsed time = 00:04:47, memory = 24922.09 (MB).
       elapsed time = 00:06:35, memory = 37549.81 (MB).
       elapsed time = 00:09:15, memory = 21070.94 (MB).
       elapsed time = 00:11:50, memory = 35924.62 (MB).
       elapsed time = 00:15:15, memory = 15962.65 (MB).
       elapsed time = 00:17:54, memory = 30758.41 (MB).
       elapsed time = 00:21:35, memory = 5062.94 (MB).
   [INFO DRT-0199]   Number of violations = 46386.
   [INFO DRT-0267] cpu time = 04:47:54, elapsed time = 00:21:40, memory = 4885.29 (MB), peak = 46257.19 (MB)

The memory rises and falls four times in the iteration and ends at 4.9 GB. With the C
library's allocator (the release run itself) the same iteration rose without falling,
from 17.8 GB after a minute to 47.8 GB, and ended at 43.6 GB. The router works in four
interleaved batches of workers (every other worker in x and y, so that no two
neighbours run at once), and holds the whole batch until it writes the batch back: the
peak is what one batch holds, about 1,000 workers of 7 by 7 global-route cells
(3.99 um) with their 2 um margin on each side. The allocator decides only whether the
memory freed between batches goes back to the system. With jemalloc the iteration took
21 min 40 s against 23 min 10 s, and gave the same 46,386 violations.

So the peak, 46,257 MB (45.2 GiB), is the router's real need and not the allocator's
waste, and the thread count does not enter it. It fitted in memory here: the process
never used swap (its ``VmSwap`` stayed 0), but the margin on this machine is about
2 GiB. The flow now preloads jemalloc for the route stage (``scripts/flow_stage.sh``,
``ROUTER_ALLOCATOR`` in the Makefile; Debian's ``libjemalloc2``), so that the later
iterations, which touch fewer workers, do not keep the first iterations' peak.

The router's schedule
~~~~~~~~~~~~~~~~~~~~~

The router's schedule of iterations, read from this OpenROAD build by calling its
``drt::strategy`` function under gdb with the router's default costs (8 and 32):
iterations 0, 1 and 2 rip up and route every net in workers of 7 cells (offsets 0, -2
and -5), iterations 3 to 16 and 18 to 24 work only where violations are, and iteration
17 rips up everything again, without the global-route guides. Each full iteration holds
a batch of every fourth worker of the die, so its peak follows the die's area and the
margin round each worker. A worker of size 7 spends 75% of its area on that margin;
larger workers would hold less in all, smaller ones more, unless the router caps the
batch (its batch size is not exposed).

OpenROAD's single-step mode (``detailed_route -single_step_dr``, then ``drt::step_dr``
with the nine values of an iteration, then ``drt::step_end``) runs such a schedule
from Tcl; it was tried on the ORFS gcd example (iterations of size 4, then the stock
iteration 3; no violation left, database written). It has not been run at full size.
