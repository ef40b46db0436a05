# CLOCK BALANCE
# The tree builder balances the gated branches against the free ones only coarsely.
# On run r6 the local clock gates' CLK pins were reached between 340 and 580 ps at
# SS, and the registers behind them between 466 and 640 ps. This step brings each
# group of registers towards one target arrival:
# - a local clock gate, one whose tree reaches no further gate, gets a chain of
#   buffers ahead of its CLK pin. A gate whose registers are late first moves to an
#   earlier net of the same tree. The chain stands ahead of CLK, not after GCLK, so
#   that the gate's enable keeps as much of the period as it can;
# - a net of registers in a root gate's tree gets its chain ahead of the buffer
#   that drives it, so that the tree's own buffer still drives the registers. A
#   net that also feeds the tree further down first hands its registers to a new
#   buffer of the tree's kind;
# - a gate that clocks only a macro (the vertex stores) is brought to 30 ps ahead
#   of the target, as the macro step of cts_post.tcl does for the other macros.
# Chains only add delay. They are sized in rounds, each from the arrivals of the
# round before, at the slow corner with placement parasitics and clock wires on M5.
# The other macros rejoin the tree after this step.
set ::balance_cell BUFx2_ASAP7_75t_L
set ::balance_tolerance 5.0
set ::balance_rounds 6

proc bal_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  return $arrival
}

proc bal_is_buffer {inst} { return [regexp {^BUF} [[$inst getMaster] getName]] }
proc bal_is_gate {inst} { return [regexp {^ICG} [[$inst getMaster] getName]] }

# The nets of the tree below NET, through buffers, and the register clock pins,
# gates and macro clock pins that it reaches: {nets sinks gates macros}.
proc bal_tree {net} {
  set nets {}
  set sinks {}
  set gates {}
  set macros {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} { lappend macros $load; continue }
      if {[bal_is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[bal_is_gate $inst]} {
        if {[[$load getMTerm] getName] eq "CLK"} { lappend gates $inst }
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $nets $sinks $gates $macros]
}

proc bal_mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [bal_arrival $iterm]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}

# Puts COUNT buffers between the pin LOAD and its net, at the pin.
proc bal_insert_chain {load count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_cell]
  if {$master eq "NULL"} { error "no master $::balance_cell" }
  lassign [$load getAvgXY] found x y
  set input [$load getNet]
  for {set i 0} {$i < $count} {incr i} {
    set name "clkbal_[incr ::balance_count]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set input $output
  }
  $load disconnect
  $load connect $input
}

# LATE GROUPS
# A group whose sinks are late moves its pin to the net of the same tree whose
# arrival is latest while still early enough, nearer ones preferred. A net that
# lies below the pin is always later than the pin, so no loop can form. A net
# takes one moved pin a round, since its arrival was read without the new load:
# on the first try of the closing run, round 2 moved 25 of lane 1's gates onto one
# net driven at 479 ps, and in round 3 they were 430 to 580 ps late, which hold
# repair then chased to -469 ps. Returns the moves: {pin from to sinks mean name}.
proc bal_move_late {groups target threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  set taken [dict create]
  foreach group $groups {
    lassign $group pin sinks name offset
    set mean [bal_mean $sinks]
    set at_pin [bal_arrival $pin]
    if {$mean eq "" || $at_pin eq ""} continue
    set late [expr {$mean - $target - $offset}]
    if {$late <= $threshold} continue
    set wanted [expr {$at_pin - $late}]
    set top [$pin getNet]
    while {1} {
      set driver [$top getFirstOutput]
      if {$driver eq "NULL" || ![bal_is_buffer [$driver getInst]]} break
      set top [[[$driver getInst] findITerm A] getNet]
    }
    lassign [$pin getAvgXY] found px py
    set best NULL
    set best_cost inf
    foreach candidate [lindex [bal_tree $top] 0] {
      if {[dict exists $taken [$candidate getName]] || $candidate eq [$pin getNet]} continue
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} continue
      set arrival [bal_arrival $driver]
      if {$arrival eq "" || $arrival > $wanted - 2.0} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set cost [expr {($wanted - $arrival) + 0.5 * $distance}]
      if {$cost < $best_cost} { set best $candidate; set best_cost $cost; set best_arrival $arrival }
    }
    if {$best eq "NULL"} {
      puts [format "Clock balance: %s is %.0f ps late and has no earlier net" $name $late]
      continue
    }
    puts [format "Clock balance: %s %.0f ps late, moves from %.0f to a net driven at %.0f ps" \
      $name $late $at_pin $best_arrival]
    set from [$pin getNet]
    $pin disconnect
    $pin connect $best
    dict set taken [$best getName] 1
    lappend moves [list $pin $from $best $sinks $mean $name]
  }
  return $moves
}

# A move stays only if its group's sinks arrive earlier than before it, read
# with the new loads. Returns the number of moves kept.
proc bal_check_moves {moves} {
  if {![llength $moves]} { return 0 }
  estimate_parasitics -placement
  set kept 0
  set undone 0
  foreach move $moves {
    lassign $move pin from to sinks mean name
    set now [bal_mean $sinks]
    if {$now ne "" && $now < $mean - 1.0} { incr kept; continue }
    puts [format "Clock balance: %s moved back, its sinks at %s ps against %.0f ps before" \
      $name [expr {$now eq "" ? "none" : [format %.0f $now]}] $mean]
    $pin disconnect
    $pin connect $from
    incr undone
  }
  if {$undone} { estimate_parasitics -placement }
  return $kept
}

proc clock_balance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::balance_count]} { set ::balance_count 0 }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # GROUPS
  # Each group is {pin sinks name offset}: the chain goes ahead of PIN, and the
  # mean arrival at SINKS is brought to the target plus OFFSET.
  set clock_net [[$block findBTerm clk] getNet]
  set roots {}
  set gate_groups {}
  set queue [list [list $clock_net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate
    lassign [bal_tree $net] nets sinks below macros
    if {$gate ne "" && ![llength $below]} {
      if {[llength $sinks]} {
        lappend gate_groups [list [$gate findITerm CLK] $sinks [$gate getName] 0.0]
      } elseif {[llength $macros]} {
        # A gate that clocks only a macro (the vertex stores): the macro is
        # clocked 30 ps ahead of the registers, as in the macro step.
        lappend gate_groups [list [$gate findITerm CLK] $macros [$gate getName] -30.0]
      }
      continue
    }
    lappend roots [list $nets $sinks]
    foreach child $below {
      set gclk [[$child findITerm GCLK] getNet]
      if {$gclk ne "NULL"} { lappend queue [list $gclk $child] }
    }
  }
  set net_groups {}
  set split 0
  foreach root $roots {
    lassign $root nets sinks
    foreach net $nets {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $sinks $load] >= 0} { lappend loads $load }
      }
      if {![llength $loads]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![bal_is_buffer [$driver getInst]]} continue
      set others 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $loads $load] < 0} { incr others }
      }
      if {$others} {
        # The net also feeds the tree further down: the registers alone move to
        # a buffer of the tree's own kind, which the chain then delays.
        set block_master [[$driver getInst] getMaster]
        set name "clkbal_[incr ::balance_count]"
        set inst [odb::dbInst_create $block $block_master $name]
        set sx 0; set sy 0
        foreach load $loads { lassign [$load getAvgXY] found x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
        $inst setLocation [expr {int($sx / [llength $loads])}] [expr {int($sy / [llength $loads])}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        foreach load $loads { $load disconnect; $load connect $output }
        set driver [$inst findITerm Y]
        incr split
      }
      lappend net_groups [list [[$driver getInst] findITerm A] $loads [$net getName] 0.0]
    }
  }
  set groups [concat $gate_groups $net_groups]
  if {$split} { estimate_parasitics -placement }

  # TARGET
  # The 75th percentile of the arrival over all groups' registers, each group
  # counted at its mean, unless BALANCE_TARGET_PS gives it. Late groups move up the
  # tree and early ones get chains. On run r6's tree, the median (556 ps) left the
  # output buffer's slot gates 65 ps late, and 630 ps took 2,194 buffers
  # (runs/cts-3.rst).
  set weighted {}
  set total 0
  foreach group $groups {
    lassign $group pin sinks name offset
    set mean [bal_mean $sinks]
    if {$mean eq ""} continue
    lappend weighted [list [expr {$mean - $offset}] [llength $sinks]]
    incr total [llength $sinks]
  }
  if {!$total} { error "no clock group has an arrival" }
  set count 0
  foreach item [lsort -real -index 0 $weighted] {
    incr count [lindex $item 1]
    if {4 * $count >= 3 * $total} { set target [lindex $item 0]; break }
  }
  if {[info exists ::env(BALANCE_TARGET_PS)]} { set target $::env(BALANCE_TARGET_PS) }
  puts [format "Clock balance: target %.1f ps, %d root trees, %d local gates, %d register nets on root trees (%d split off)" \
    $target [llength $roots] [llength $gate_groups] [llength $net_groups] $split]

  # ROUNDS
  # Each round first moves the groups that are late by more than half a chain
  # buffer, then gives the early ones chains. The first round counts 25 ps a
  # buffer, which undershoots; later rounds count the median delay that a buffer
  # gave in the round before. The last round only adds chains.
  set step 25.0
  set moved 0
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    if {$round < $::balance_rounds} {
      incr moved [bal_check_moves [bal_move_late $groups $target \
        [expr {max($::balance_tolerance, 0.6 * $step)}]]]
    }
    set added 0
    set before {}
    foreach group $groups {
      lassign $group pin sinks name offset
      set mean [bal_mean $sinks]
      if {$mean eq ""} continue
      set short [expr {$target + $offset - $mean}]
      # A single buffer would overshoot by more than it leaves short.
      if {$short < max($::balance_tolerance, 0.5 * $step)} continue
      set count [expr {max(1, int(floor($short / $step + 0.5)))}]
      if {$round == 1} { set count [expr {max(1, int(floor($short / $step)))}] }
      bal_insert_chain $pin $count
      lappend before [list $sinks $mean $count]
      incr added $count
    }
    estimate_parasitics -placement
    if {!$added} break
    set steps {}
    foreach item $before {
      lassign $item sinks mean count
      lappend steps [expr {([bal_mean $sinks] - $mean) / $count}]
    }
    set steps [lsort -real $steps]
    set step [lindex $steps [expr {[llength $steps] / 2}]]
    puts [format "Clock balance: round %d added %d buffers in %d chains, %.1f ps a buffer" \
      $round $added [llength $before] $step]
    if {$step < 3.0} { error "a chain buffer adds only $step ps" }
  }

  # RESULT
  set worst_early 0.0
  set worst_late 0.0
  foreach group $groups {
    lassign $group pin sinks name offset
    set mean [bal_mean $sinks]
    if {$mean eq ""} continue
    set worst_early [expr {max($worst_early, $target + $offset - $mean)}]
    set worst_late [expr {max($worst_late, $mean - $target - $offset)}]
  }
  puts [format "Clock balance: %d moves, %d buffers; group means from %.1f ps early to %.1f ps late" \
    $moved $::balance_count $worst_early $worst_late]
}
