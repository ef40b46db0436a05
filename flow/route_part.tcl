# DETAILED ROUTING IN PARTS
# The stock stage routes in one run of four hours or more at this size (runs r5 and
# r6, route-1.rst), and a run that is stopped keeps nothing. Here each part runs
# ROUTE_PART_ITER iterations of the detailed router and saves its database. The
# next part starts from that database. Once a part ends without violations, the
# database is the stage's result, 5_2_route.odb, and the stock stages go on from
# there.
#
# A next part does not resume the router's schedule: it redoes pin access and
# track assignment and starts again at iteration 0, which rips up and reroutes
# every net, with the saved wires as the starting point. On the ORFS gcd example a
# part of two iterations ended with 9 violations and the next part's iteration 0
# with 13 (runs/route-1.rst). At full size a part therefore costs pin access and
# one full iteration (about 75 minutes on 15 threads) before it gains anything.
# On run r10 a second part stopped 20 minutes into its iteration 0 with DRT-1231
# (pins without an access point, on nets whose saved wires block the access), so at
# full size a part is for now started from the global route, and a continuation is
# not dependable.
#
# ROUTE_PART_LAST=1 makes the part the last one: its database becomes
# 5_2_route.odb whatever violations remain, so that fill, finish, GDS and the
# sign-off can run on a routed design that is not yet clean. The violations stay
# in reports/5_route_part_drc.rpt and are the sign-off's to report.
#
# Run from the flow's directory with its vars.sh sourced (make route-part).
source $::env(SCRIPTS_DIR)/load.tcl

set part_file $::env(RESULTS_DIR)/5_2_route_part.odb
if {[file exists $part_file]} {
  puts "Route part: continuing from 5_2_route_part.odb"
  load_design 5_2_route_part.odb 5_1_grt.sdc
} else {
  puts "Route part: starting from 5_1_grt.odb"
  load_design 5_1_grt.odb 5_1_grt.sdc
}
if {![grt::have_routes]} { error "the database has no global route" }
set_propagated_clock [all_clocks]

if {![info exists ::env(ROUTE_PART_ITER)] || $::env(ROUTE_PART_ITER) < 1} {
  error "ROUTE_PART_ITER must be 1 or more"
}
# The router's last iteration is numbered from 0.
set drc_report $::env(REPORTS_DIR)/5_route_part_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter [expr {$::env(ROUTE_PART_ITER) - 1}] -verbose 1

# The part is saved under a temporary name first, so that a stop while writing
# leaves the previous part whole.
write_db $part_file.tmp
file rename -force $part_file.tmp $part_file

# VIOLATIONS
# The router writes each violation as a block that starts with "violation type".
if {![file readable $drc_report]} { error "the router wrote no report $drc_report" }
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "Route part: $violations violations remain"
set last [expr {[info exists ::env(ROUTE_PART_LAST)] && $::env(ROUTE_PART_LAST) == 1}]
if {$violations == 0 || $last} {
  if {![design_is_routed]} { error "the design has unrouted nets" }
  file copy -force $part_file $::env(RESULTS_DIR)/5_2_route.odb
  if {$violations == 0} {
    puts "Route part: routed, written as 5_2_route.odb"
  } else {
    puts "Route part: last part, written as 5_2_route.odb with $violations violations"
  }
}
