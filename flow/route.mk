# ROUTING
# Timing is repaired after the tree (cts_post.tcl) and again on the global
# route (grt_repair.tcl) in place of the stock repair, which made 370 moves in 15
# minutes on 6,017 failing endpoints of run r5 with the total slack nearly unchanged.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
# The router stops after iteration 20 whatever is left, so that the stage ends
# within a working day on 14 threads. Run r10 took 55 and 74 minutes for its first
# two iterations, on 15 threads and 48 GB with swap. The kit has no antenna rules.
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router's own schedule, step by step, with the iterations that rip up every
# net in workers of 14 global-route cells, which took one such iteration from 46.3
# to 26.2 GB (flow/route_schedule.tcl, runs/route-6.rst).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_schedule.tcl
export ROUTE_FULL_SIZE = 14
