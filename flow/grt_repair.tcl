# REPAIR ON GLOBAL-ROUTE PARASITICS
# The placement estimate misses the routed wires. On run r10 the same layout read
# -57 ps of setup with placement parasitics and -154 ps with global-route ones, and
# 1,663 pins were over the slew limit. Slew, setup and hold are repaired here, once
# the routes are known, and the moved cells are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 20 \
  -max_iterations 2000 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
puts "Global-route repair, incremental routes:"
report_worst_slack -max
report_worst_slack -min
report_tns

# FRESH ROUTE
# The resizer judges its moves on incremental routes of the nets it changed. On
# the release run's global-route database a repair read -11 ps on those routes
# where a fresh global route of its result read -89 ps, and the routed layout's
# worst slack lay near a fresh route's (runs/route-4.rst). The design is routed
# again from scratch and repaired once more on that route, and the last fresh
# route gives the guides.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "Global-route repair, fresh route:"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 20 \
  -max_iterations 1000 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
check_placement -verbose
puts "Global-route repair, final fresh route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# The stock stage wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
