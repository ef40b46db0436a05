set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY DOMAIN
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops([$property getValue]) [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[[$inst findITerm CLK] getNet] getName]]
}

# ORDER BY CLOCK GATE AND LOCATION
# A hop between two flops on different gated clocks sees their whole skew in
# hold, which the tree leaves at 150 ps or more. The flops of one gated clock
# net are therefore chained together, in bands 10 um high, west to east and
# back, from the south edge up. The gated nets follow each other in the same
# order by their centre, in bands 40 um high. The clk flops are then cut into
# three chains of equal length.
proc serpentine {entries height} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int([lindex $entry 2] / $height)}] $entry
  }
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {$band % 2} { set row [lreverse $row] }
    foreach entry $row { lappend order [lindex $entry 0] }
  }
  return $order
}

proc gated_order {entries} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 3] $entry
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $members]
    lappend centres [list $net [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach net [serpentine $centres 40.0] {
    lappend order {*}[serpentine [dict get $groups $net] 10.0]
  }
  return $order
}

# CHAIN ENDS
# The last flop of a chain drives its scan_out port in functional mode too, and
# the first one takes scan_in while the flow leaves scan_en free. Each clk chain
# therefore starts and ends on the free clk flop nearest to its port, and its
# serpentine part joins them with one long hop that only shift mode times.
proc port_xy {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc take_nearest {name} {
  upvar 1 flops flops
  lassign [port_xy $name] px py
  set best -1
  set best_distance inf
  set index 0
  foreach entry $flops(clk) {
    set distance [expr {abs([lindex $entry 1] - $px) + abs([lindex $entry 2] - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $flops(clk) $best]
  set flops(clk) [lreplace $flops(clk) $best $best]
  return [lindex $entry 0]
}
for {set k 0} {$k < 3} {incr k} {
  set first($k) [take_nearest "scan_in\[$k\]"]
  set last($k) [take_nearest "scan_out\[$k\]"]
}

set clk_order [gated_order $flops(clk)]
set length [expr {([llength $clk_order] + 2) / 3}]
set chains [list \
  [list $first(0) {*}[lrange $clk_order 0 [expr {$length - 1}]] $last(0)] \
  [list $first(1) {*}[lrange $clk_order $length [expr {2 * $length - 1}]] $last(1)] \
  [list $first(2) {*}[lrange $clk_order [expr {2 * $length}] end] $last(2)] \
  [gated_order $flops(pclk)]]

# PORT NETS
# buffer_ports may have put a buffer behind a scan input. The chain then starts on
# the net behind that buffer.
proc chain_source {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set k 0} {$k < 4} {incr k} {
  set chain [lindex $chains $k]
  if {![llength $chain]} {
    utl::error FLW 20 "scan chain $k has no flops"
  }

  set previous [chain_source [[$block findBTerm "scan_in\[$k\]"] getNet]]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Synthesis tied scan_out low. The last flop of the chain takes over from the
  # tie cell, through the port's output buffer or a new one.
  set out_bterm [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_bterm getNet]
  set driver [$out_net getFirstOutput]
  set driver_inst [$driver getInst]
  if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    }
  } else {
    odb::dbInst_destroy $driver_inst
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${k}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 21 "scan chain $k: [llength $chain] flops from scan_in\[$k\] to scan_out\[$k\]"
}
global_connect
