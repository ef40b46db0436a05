# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net of its own clock whose driver is
# nearest to the pin.
set block [ord::get_db_block]

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[regexp {^(SDFH|DFFH)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $current }
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set net [$block findNet $net_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $net
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "Macro $inst_name clock on [$best getName]"
}

# PORT BUDGETS
# The port delays count from the mean clock arrival, so the SDC is read again now
# that the tree is built.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair takes the worst 20% of the failing endpoints, as after placement;
# CTS_SETUP_REPAIR=0 leaves it out, for a trial run whose setup is far off.
# Hold is repaired in full at both corners.
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns 20 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
