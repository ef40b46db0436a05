# Clock wires are estimated on M5, as in cts_pre.tcl.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK BALANCE
# The groups of registers are brought to one arrival (clock_balance.tcl), and the
# chain buffers are legalised before the macros rejoin the tree.
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
trunk_hold 0

# TRUNK TRIM
# The branches of the trunk (cts_pre.tcl) are brought to the latest branch's mean
# register arrival, each by a chain of balance buffers at its tap, so that one
# chain delays a whole subtree and the balance step below only trims groups.
proc trunk_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[bal_is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[bal_is_gate $inst]} {
        if {[[$load getMTerm] getName] ne "CLK"} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend registers $load
      }
    }
  }
  return $registers
}

set block [ord::get_db_block]
set trunk_branches {}
foreach tap $::trunk_taps {
  lassign $tap inst_name pin_name
  set inst [$block findInst $inst_name]
  set output [$inst findITerm [expr {$pin_name eq "CLK" ? "GCLK" : "Y"}]]
  lappend trunk_branches [list [$inst findITerm $pin_name] [trunk_registers [$output getNet]] $inst_name]
}
set ::balance_count 0
set step 22.0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach branch $trunk_branches {
    lassign $branch pin registers name
    set mean [bal_mean $registers]
    if {$mean eq ""} { error "no arrival at the registers below $name" }
    lappend means $mean
    puts [format "Clock trunk: round %d, %s: %d registers, mean %.1f ps, tap at %.1f ps" \
      $round $name [llength $registers] $mean [bal_arrival $pin]]
  }
  set target [tcl::mathfunc::max {*}$means]
  set added 0
  set before {}
  foreach branch $trunk_branches mean $means {
    lassign $branch pin registers name
    set short [expr {$target - $mean}]
    if {$short < 0.5 * $step} continue
    set count [expr {max(1, int(floor($short / $step + ($round > 1 ? 0.5 : 0.0))))}]
    bal_insert_chain $pin $count
    lappend before [list $registers $mean $count]
    incr added $count
  }
  if {!$added} break
  estimate_parasitics -placement
  set steps [lsort -real [lmap item $before {
    lassign $item registers mean count
    expr {([bal_mean $registers] - $mean) / $count}
  }]]
  set step [lindex $steps [expr {[llength $steps] / 2}]]
  puts [format "Clock trunk: round %d added %d buffers, %.1f ps a buffer" $round $added $step]
  if {$step < 3.0} { error "a trunk chain buffer adds only $step ps" }
}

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
set ::macro_passes 4

# The net of the macro's tree whose driver's arrival lies nearest to WANTED, among
# those whose driver stands within 40 um of the pin (else 80 or 160 um). The
# macros' own buffers are left out, so that no macro hangs behind another.
proc macro_pick {net_name wanted pin_x pin_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach reach {40 80 160} {
    set best NULL
    set best_cost inf
    foreach net [tree_nets [$block findNet $net_name]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[string match clkmacro_* [[$driver getInst] getName]]} continue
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
    if {$best ne "NULL"} { return [list $best $best_arrival] }
  }
  return [list NULL 0]
}

set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_buffers 0
set placed_macros {}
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

  # The macro gets a buffer of the tree's kind next to its clock pin. The first
  # pick counts 20 ps from the net to the pin; later passes count what the pin
  # then showed. On run r7 three window banks hung straight on one net whose
  # driver stood about 300 um away, and their 25 fF clock pins came 200 ps after
  # that driver at FF: hold missed by 196 ps.
  set wanted [expr {$launch - $::macro_clock_lead}]
  lassign [macro_pick $net_name [expr {$wanted - $::macro_buffer_delay}] $pin_x $pin_y] best best_arrival
  # A gated net that clocks only the macro has no arrival until the pin is back.
  if {$best eq "NULL"} {
    $pin connect [$block findNet $net_name]
    puts [format "Macro %s clock on its own net %s, earliest launch %.0f ps" $inst_name $net_name $launch]
    continue
  }
  set name "clkmacro_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  lappend placed_macros [list $inst_name $net_name $buffer $wanted $pin_x $pin_y]
}

# Each pass times the pins and moves a buffer's input by what its pin missed.
for {set pass 1} {$pass <= $::macro_passes} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach item $placed_macros {
    lassign $item inst_name net_name buffer wanted pin_x pin_y
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    set at_net [get_property [sta_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    set at_pin [get_property [sta_pin "$inst_name/clk"] arrival_max_rise]
    puts [format "Macro %s pass %d: clock pin at %.0f ps, wanted %.0f, on %s" \
      $inst_name $pass $at_pin $wanted [$net getName]]
    if {abs($at_pin - $wanted) <= 8.0 || $pass == $::macro_passes} continue
    lassign [macro_pick $net_name [expr {$wanted - ($at_pin - $at_net)}] $pin_x $pin_y] best best_arrival
    if {$best eq "NULL" || $best eq $net} continue
    $input disconnect
    $input connect $best
    incr moved
  }
  if {!$moved} break
}

source $::env(PROJECT_DIR)/flow/clock_cleanup.tcl

# Timing repair must not clone or resize a root gate or a trunk cell either. The
# cells added above join the supply nets first, since a held cell cannot.
global_connect
trunk_hold 1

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
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 20 \
    -max_iterations 2000 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
