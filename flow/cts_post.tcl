# Clock wires are estimated on M5, as in cts_pre.tcl.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK BALANCE
# The groups of registers are brought to one arrival (clock_balance.tcl), and the
# chain buffers are legalised before the macros rejoin the tree.
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
clock_balance
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK PINS
# Each macro clock pin joins a net of its own clock's tree, at or below the net
# it left before the tree was built. The net is the one whose arrival lies
# nearest to 30 ps ahead of the earliest flop that launches into the macro. The
# macro inputs need 50 ps of hold, and on the leaf nearest the pin the macros of
# run r5 were clocked up to 130 ps after their write-data flops, which left
# hold misses of 80 ps that repair could not mend.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $name" }
  return $pin
}

proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} continue
      set output [[$load getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return $nets
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set launch inf
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || $input eq $pin} continue
    set starts [get_fanin -to [sta_pin "$inst_name/[[$input getMTerm] getName]"] -startpoints_only -flat]
    foreach start $starts {
      set arrival [get_property $start arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      if {$arrival < $launch} { set launch $arrival }
    }
  }
  if {$launch == inf} { error "no clocked flop launches into $inst_name" }

  set best NULL
  set best_cost inf
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    # The clock pin's 25 fF would slow a delay chain's small buffer and the
    # registers behind it: only the tree's own buffers drive a macro.
    if {[info exists ::balance_cell] && [[[$driver getInst] getMaster] getName] eq $::balance_cell} continue
    set arrival [get_property [sta_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - ($launch - 30.0)) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  # A gated net that clocks only the macro has no arrival until the pin is back.
  if {$best eq "NULL"} {
    set best [$block findNet $net_name]
    set best_arrival "no arrival"
  } else {
    set best_arrival [format "%.0f ps" $best_arrival]
  }
  $pin connect $best
  puts [format "Macro %s clock on %s, %s, earliest launch %.0f ps" $inst_name [$best getName] $best_arrival $launch]
}

# PORT BUDGETS
# The port delays count from the mean clock arrival, so the SDC is read again now
# that the tree is built.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair takes the worst 20% of the failing endpoints, as after placement,
# and stops after 2,000 moves, about 20 minutes on this design.
# CTS_SETUP_REPAIR=0 leaves it out, for a trial run whose setup is far off.
# Hold is repaired in full at both corners.
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns 20 -max_iterations 2000 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
