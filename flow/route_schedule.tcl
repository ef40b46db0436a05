# DETAILED ROUTING SCHEDULE
# Sourced before detailed routing (PRE_DETAIL_ROUTE_TCL). It runs the router's own
# schedule of iterations one step at a time (the router's single-step mode), with
# one change: the iterations that rip up and route every net use workers of
# ROUTE_FULL_SIZE global-route cells instead of 7.
#
# The router holds one batch of workers, every fourth worker of the die, until it
# writes the batch back. Each worker also holds a margin of 2 um on every side, which
# is 75% of a worker of 7 cells (3.99 um) here. On run r14 a full iteration held up
# to 46.7 GB and reached swap on a machine of 47.2 GiB (runs/route-6.rst). Larger
# workers spend less of the batch on margins: on the release run's global route a
# first iteration of size 14 peaked at 26.2 GB and left 33,218 violations, where the
# stock size 7 peaked at 46.3 GB and left 46,386 (runs/route-6.rst).
#
# The stock schedule below was read from this OpenROAD build (its strategy for the
# router's default costs, 8 for a route shape and 32 for a marker; runs/route-6.rst).
# Each entry: worker size in cells, offset in cells, maze iterations, DRC cost,
# marker cost, fixed-shape cost, marker decay, rip-up mode (0 only nets at
# violations, 1 every net, 2 nets near violations) and whether to follow the guides.
namespace eval route_schedule {
  variable stock {
    {7 0 3 8 0 8 0.95 1 1}
    {7 -2 3 8 8 8 0.95 1 1}
    {7 -5 3 8 8 8 0.95 1 1}
    {7 0 8 8 32 16 0.95 0 0}
    {7 -1 8 8 32 16 0.95 0 0}
    {7 -2 8 8 32 16 0.95 0 0}
    {7 -3 8 8 32 16 0.95 0 0}
    {7 -4 8 8 32 16 0.95 0 0}
    {7 -5 8 8 32 16 0.95 0 0}
    {7 -6 8 8 32 16 0.95 0 0}
    {7 0 8 16 32 24 0.95 0 0}
    {7 -1 8 16 32 24 0.95 0 0}
    {7 -2 8 16 32 24 0.95 0 0}
    {7 -3 8 16 32 24 0.95 0 0}
    {7 -4 8 16 32 24 0.95 0 0}
    {7 -5 8 16 32 32 0.95 0 0}
    {7 -6 8 16 32 32 0.95 0 0}
    {7 -3 8 8 32 32 0.95 1 0}
    {7 0 8 32 32 32 0.95 0 0}
    {7 -1 8 32 32 32 0.95 0 0}
    {7 -2 8 32 32 80 0.95 0 0}
    {7 -3 8 32 32 80 0.95 0 0}
    {7 -4 8 32 32 80 0.95 0 0}
    {7 -5 8 8 32 80 0.95 2 0}
    {7 -6 8 32 32 80 0.95 0 0}
    {5 -2 8 8 32 80 0.95 1 0}
    {7 0 8 64 64 80 0.95 0 0}
    {7 -1 8 64 64 80 0.95 0 0}
    {7 -2 8 64 64 80 0.95 0 0}
    {7 -3 8 64 64 80 0.95 0 0}
    {7 -4 8 8 32 400 0.95 2 0}
    {7 -5 8 64 64 400 0.95 0 0}
    {7 -6 8 64 64 400 0.95 0 0}
    {3 -1 8 8 32 400 0.95 1 0}
    {7 0 8 128 128 400 0.95 0 0}
    {7 -1 8 128 128 400 0.95 0 0}
    {7 -2 8 128 128 400 0.95 0 0}
    {7 -3 8 8 32 400 0.95 2 0}
    {7 -4 8 128 128 400 0.95 0 0}
    {7 -5 8 128 128 400 0.95 0 0}
    {7 -6 8 128 128 800 0.99 0 0}
    {3 -2 8 8 32 800 0.99 1 0}
    {7 0 16 128 128 800 0.99 0 0}
    {7 -1 16 128 128 800 0.99 0 0}
    {7 -2 16 8 32 800 0.99 2 0}
    {7 -3 16 128 128 800 0.99 0 0}
    {7 -4 16 128 128 800 0.99 0 0}
    {7 -5 16 128 128 800 0.99 0 0}
    {7 -6 16 128 128 800 0.99 0 0}
    {3 0 8 8 32 800 0.99 1 0}
    {7 0 32 256 256 800 0.999 0 0}
    {7 -1 32 8 32 800 0.999 2 0}
    {7 -2 32 256 256 800 0.999 0 0}
    {7 -3 32 256 256 800 0.999 0 0}
    {7 -4 32 256 256 800 0.999 0 0}
    {7 -5 32 256 256 800 0.999 0 0}
    {7 -6 32 256 256 800 0.999 0 0}
    {3 -1 8 8 32 800 0.999 1 0}
    {7 0 64 8 32 800 0.999 2 0}
    {7 -1 64 512 512 800 0.999 0 0}
    {7 -2 64 512 512 800 0.999 0 0}
    {7 -3 64 512 512 800 0.999 0 0}
    {7 -4 64 512 512 800 0.999 0 0}
    {7 -5 64 512 512 800 0.999 0 0}
    {7 -6 64 512 512 800 0.999 0 0}
  }
}

# The schedule to run: a full iteration (rip-up mode 1) of size 7 takes the new
# size, and its offset in the same proportion. The later full iterations in small
# workers (25, 33, 41, 49 and 57), which the flow's 20 iterations do not reach, stay
# as they are.
proc route_schedule::steps {full_size last} {
  variable stock
  if {$last >= [llength $stock]} {
    error "route_schedule: the schedule has [llength $stock] iterations, $last asked for"
  }
  set steps {}
  foreach step [lrange $stock 0 $last] {
    lassign $step size offset
    if {[lindex $step 7] == 1 && $size == 7} {
      set step [lreplace $step 0 1 $full_size [expr {int(round($offset * $full_size / 7.0))}]]
    }
    lappend steps $step
  }
  return $steps
}

# The route of a post-route ECO's change (flow/eco.tcl sets mode to eco). The router
# keeps a net's wires only in its incremental rip-up mode (3), which the stock
# command picks by itself on a routed database and the single-step mode does not:
# on the ORFS gcd example with five nets' wires removed, the stock command and a
# first step in mode 3 redrew 6 of 426 routed nets, and a first step in mode 1
# redrew 250 (runs/eco-4.rst). The first step is therefore in mode 3, and every
# later one rips up only around violations (mode 1 becomes 2), all in workers of
# the full size, since on the release layout a size-7 step after it reached the
# machine's 47 GB.
namespace eval route_schedule { variable mode flow }
proc route_schedule::steps_eco {full_size last} {
  variable stock
  set steps [list [list $full_size 0 3 8 0 8 0.95 3 1]]
  foreach step [lrange $stock 3 $last] {
    lassign $step size offset
    set step [lreplace $step 0 1 $full_size [expr {int(round($offset * $full_size / double($size)))}]]
    if {[lindex $step 7] == 1} { set step [lreplace $step 7 7 2] }
    lappend steps $step
  }
  return $steps
}

# The size is read here, since the flow's script clears variables that it does not
# know before it routes.
if {![info exists ::env(ROUTE_FULL_SIZE)] || ![string is integer -strict $::env(ROUTE_FULL_SIZE)]} {
  error "route_schedule: ROUTE_FULL_SIZE is not set to a whole number of cells"
}
set route_schedule::full_size $::env(ROUTE_FULL_SIZE)

# detailed_route in the flow's own script is replaced by the same command in
# single-step mode and the steps above. -droute_end_iter gives the last iteration;
# -drc_report_iter_step is the stock loop's and is left out.
rename ::detailed_route ::route_schedule::stock_detailed_route
proc ::detailed_route {args} {
  set last -1
  set passed {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -droute_end_iter { set last [lindex $args [incr i]] }
      -drc_report_iter_step { incr i }
      default { lappend passed $word }
    }
  }
  if {$last < 0} { error "route_schedule: detailed_route needs -droute_end_iter" }
  if {$::route_schedule::mode eq "eco"} {
    set steps [route_schedule::steps_eco $route_schedule::full_size $last]
  } else {
    set steps [route_schedule::steps $route_schedule::full_size $last]
  }
  route_schedule::stock_detailed_route {*}$passed -single_step_dr
  set iteration 0
  foreach step $steps {
    puts "route_schedule: iteration $iteration: $step"
    drt::step_dr {*}$step
    if {[drt::detailed_route_num_drvs] == 0} { break }
    incr iteration
  }
  drt::step_end
}
