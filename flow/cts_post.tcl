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
# Each macro clock pin joins its own clock's tree again, at or below the net it
# left before the tree was built, through a buffer of its own. Its clock comes
# 30 ps (at SS) ahead of the earliest flop that launches into the macro, since
# the macro inputs need 50 ps of hold. A longer lead would spare hold buffers but
# count against the 80 ps skew target, which includes the macros. On the leaf
# nearest the pin the macros of run r5 were clocked up to 130 ps after their
# write-data flops, which left hold misses of 80 ps that repair could not mend.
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

set ::macro_clock_lead 30.0
set ::macro_buffer_delay 20.0
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_buffers 0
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

  # The macro gets a buffer of the tree's kind next to its clock pin, fed from the
  # net of its tree whose arrival plus that buffer's delay lies nearest to the
  # lead ahead of the launch. Only nets whose driver stands within 40 um of the pin
  # count, or 80 or 160 um if none does. On run r7 three window banks hung
  # straight on one net whose driver stood about 300 um away, and their 25 fF
  # clock pins came 200 ps after that driver at FF: hold missed by 196 ps.
  set wanted [expr {$launch - $::macro_clock_lead - $::macro_buffer_delay}]
  set best NULL
  foreach reach {40 80 160} {
    set best_cost inf
    foreach net [tree_nets [$block findNet $net_name]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set arrival [get_property [sta_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $reach} continue
      set cost [expr {abs($arrival - $wanted) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    if {$best ne "NULL"} break
  }
  # A gated net that clocks only the macro has no arrival until the pin is back.
  if {$best eq "NULL"} {
    set best [$block findNet $net_name]
    $pin connect $best
    set best_arrival "no arrival"
  } else {
    set name "clkmacro_[incr macro_buffers]"
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set best_arrival [format "%.0f ps" $best_arrival]
  }
  puts [format "Macro %s clock on %s, %s, earliest launch %.0f ps" $inst_name [$best getName] $best_arrival $launch]
}

# The arrival that each macro's clock pin now has, against its earliest launch.
estimate_parasitics -placement
foreach entry $::macro_clock_pins {
  set inst_name [lindex $entry 0]
  set arrival [get_property [sta_pin "$inst_name/clk"] arrival_max_rise]
  puts [format "Macro %s clock pin at %.0f ps" $inst_name $arrival]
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
