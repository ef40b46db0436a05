# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, so it is estimated on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAF SINKS
# Register and macro clock pins below a net, through the clock gates.
proc trunk_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        if {$pin ne "CLK"} continue
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk ne "NULL"} { lappend pending $gclk }
      } elseif {$pin in {CLK clk}} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc trunk_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

proc trunk_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A point inside a macro or its halo moves to the nearest point outside, so that
# legalisation does not carry a trunk cell far away. The wires may cross the
# macros on M5 and above.
proc trunk_outside {x y} {
  set block [ord::get_db_block]
  set halo [expr {3 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  trunk_place $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# K-MEANS
# Splits pins into K clusters by their positions, Manhattan distance, from a
# farthest-point start. Returns the clusters that have members.
proc trunk_clusters {pins k} {
  set points [lmap pin $pins { lrange [$pin getAvgXY] 1 2 }]
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $k} {
    set far -1
    set far_point {}
    foreach point $points {
      set near inf
      foreach centre $centres {
        set near [expr {min($near, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
      }
      if {$near > $far} { set far $near; set far_point $point }
    }
    lappend centres $far_point
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $k {}]
    foreach pin $pins point $points {
      set best 0
      set best_distance inf
      for {set i 0} {$i < $k} {incr i} {
        set centre [lindex $centres $i]
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $best_distance} { set best $i; set best_distance $distance }
      }
      lset members $best [concat [lindex $members $best] [list $pin]]
    }
    set centres [lmap group $members { if {[llength $group]} { trunk_centroid $group } else { list 0 0 } }]
  }
  return [lsearch -all -inline -not $members {}]
}

# ROOT GATES
# Each root gate stands at the centroid of its own leaf sinks, so that the tree
# below it is built from the middle of its registers.
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_gate_grid|u_gate_fill|g_lane_gate.*\.u_gate_lane)\.u_icg$} [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 4} { error "found [llength $root_gates] root clock gates, not 4" }

# A root gate whose loads form two groups more than 100 um apart gets a copy for
# the far group, on a trunk branch of its own. The tree builder otherwise copies
# the gate itself and hangs the copy on the gate's own clock net: on a trial it
# put lane 1's copy 100 um from its branch, and those registers came 550 ps late.
set split_gates {}
foreach gate $root_gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gclk getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  set groups [trunk_clusters $loads 2]
  if {[llength $groups] < 2} continue
  lassign [trunk_centroid [lindex $groups 0]] x0 y0
  lassign [trunk_centroid [lindex $groups 1]] x1 y1
  if {abs($x0 - $x1) + abs($y0 - $y1) < 100 * $dbu} continue
  set far [lindex $groups [expr {[llength [lindex $groups 0]] < [llength [lindex $groups 1]] ? 0 : 1}]]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_far"]
  foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set copy_net [odb::dbNet_create $block "[$gclk getName]_far"]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach load $far {
    $load disconnect
    $load connect $copy_net
  }
  lappend split_gates $copy
  puts "Clock trunk: [$gate getName] split, [llength $far] of [llength $loads] loads on [$copy getName]"
}
set root_gates [concat $root_gates $split_gates]
set ::trunk_root_gates [lmap gate $root_gates { $gate getName }]

foreach gate $root_gates {
  if {[[$gate findITerm CLK] getNet] ne $clock_net} { error "root gate [$gate getName] is not on clk" }
  set sinks [trunk_sinks [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} { error "root gate [$gate getName] clocks nothing" }
  lassign [trunk_outside {*}[trunk_centroid $sinks]] x y
  trunk_place $gate $x $y
  puts [format "Clock trunk: root gate %s at %.1f %.1f um, %d leaf sinks" \
    [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $sinks]]
}

# UNGATED TAPS
# The ungated branch's loads lie in a few far groups (the output slots in the
# south east, the AXI entries in the north, the configuration and pose registers in
# the west). They are split into four clusters by k-means, each with a BUFx12f
# at its centroid.
set free_loads {}
foreach load [$clock_net getITerms] {
  if {[$load isInputSignal] && [$load getInst] ni $root_gates} { lappend free_loads $load }
}
set members [trunk_clusters $free_loads 4]
set free_taps {}
for {set k 0} {$k < [llength $members]} {incr k} {
  set group [lindex $members $k]
  lassign [trunk_outside {*}[trunk_centroid $group]] x y
  set net [odb::dbNet_create $block clktrunk_free${k}_net]
  $net setSigType CLOCK
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clktrunk_free$k]
  trunk_place $tap $x $y
  [$tap findITerm Y] connect $net
  foreach load $group {
    $load disconnect
    $load connect $net
  }
  lappend free_taps $tap
  puts [format "Clock trunk: ungated tap %d at %.1f %.1f um, %d loads" \
    $k [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $group]]
}

# TRUNK
# A BUFx16f at the port drives one branch to each root gate and one to the
# ungated tap. A branch runs north from the port and then east or west, with a
# BUFx12f every 45 um at most.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2 * $dbu}]
set trunk_net [trunk_buffer clktrunk_root BUFx16f_ASAP7_75t_L $port_x $port_y $clock_net]
set ::trunk_taps {}
set spacing [expr {45 * $dbu}]
foreach tap [concat [lmap gate $root_gates { $gate findITerm CLK }] [lmap tap $free_taps { $tap findITerm A }]] {
  set inst [$tap getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
  set rise [expr {abs($y - $port_y)}]
  set length [expr {$rise + abs($x - $port_x)}]
  set buffers [expr {max(0, int(ceil($length / double($spacing))) - 1)}]
  set net $trunk_net
  for {set k 1} {$k <= $buffers} {incr k} {
    set distance [expr {$length * $k / ($buffers + 1)}]
    if {$distance <= $rise} {
      set bx $port_x
      set by [expr {$port_y + ($y > $port_y ? 1 : -1) * $distance}]
    } else {
      set bx [expr {$port_x + ($x > $port_x ? 1 : -1) * ($distance - $rise)}]
      set by $y
    }
    set net [trunk_buffer "clktrunk_[llength $::trunk_taps]_$k" BUFx12f_ASAP7_75t_L \
      {*}[trunk_outside $bx $by] $net]
  }
  $tap connect $net
  lappend ::trunk_taps [list [$inst getName] [[$tap getMTerm] getName]]
  puts [format "Clock trunk: branch to %s, %.0f um, %d buffers" [$inst getName] \
    [expr {$length / double($dbu)}] $buffers]
}
detailed_placement

# MACRO GATES
# A gate that clocks only a macro (the vertex stores) stands beside the macro's
# clock pin and drives it through a BUFx12f, since the 25 fF pin alone gave the
# gate's output 459 ps of slew at SS on the release layout. The tree builder
# leaves these nets alone.
set macro_gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set loads {}
  foreach load [$gclk getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set pin [lindex $loads 0]
  lassign [$pin getAvgXY] found x y
  lassign [trunk_outside $x $y] x y
  trunk_place $inst $x $y
  set name "clkmacro_gate_[llength $macro_gate_nets]"
  $pin disconnect
  set output [trunk_buffer $name BUFx12f_ASAP7_75t_L $x $y $gclk]
  $pin connect $output
  lappend macro_gate_nets [$gclk getName]
  puts "Clock trunk: [$inst getName] drives [[$pin getInst] getName] through $name"
}
detailed_placement

# HELD CELLS
# The tree builder's clock net repair clones a gate whose net it finds too long and
# buffers long nets. On a trial it cloned lane 1's root gate 100 um away and moved
# 32 of its loads there, 550 ps late. The root gates and the trunk are held while
# the tree is built, and cts_post.tcl releases them for the balance step. The
# local gates stay free, since the tree builder reconnects their clock pins.
proc trunk_hold {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] in $::trunk_root_gates} {
      $inst setDoNotTouch $flag
    } elseif {[regexp {^clk(trunk|macro_gate)_} [$inst getName]]} {
      $inst setDoNotTouch $flag
      # The ungated taps' nets are left free for the tree builder.
      if {[regexp {^clktrunk_(root|\d+_\d+)$} [$inst getName]]} { [[$inst findITerm Y] getNet] setDoNotTouch $flag }
    }
  }
}
# A held cell's pins cannot be connected, and the later global_connect calls of the
# flow skip it: the trunk's cells join the supply nets before they are held. On run
# r14 they were on no supply net to the end, which the sign-off's grid check found
# (runs/route-6.rst).
global_connect
trunk_hold 1

# TREES BELOW THE TAPS
# The tree builder gets the tap nets by name, so that it leaves the trunk as it
# is: the ungated tap's net, every clock gate's output and pclk.
set tree_nets [concat [lmap tap $free_taps { [[$tap findITerm Y] getNet] getName }] \
  [list [[[$block findBTerm pclk] getNet] getName]]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk ne "NULL" && [$gclk getName] ni $macro_gate_nets} { lappend tree_nets [$gclk getName] }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
puts "Clock trunk: the tree builder gets [llength $tree_nets] nets"

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before
# the registers that face them. Their clock pins leave the net here and rejoin the
# register tree after it is built (cts_post.tcl). A macro that is the only load of
# its net keeps its pin: the vertex stores, which the macro gates above drive
# through their own buffers, outside the tree builder's nets.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set sinks 0
  foreach load [$net getITerms] {
    if {$load ne $pin && [$load isInputSignal]} { incr sinks }
  }
  if {$sinks == 0} continue
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Macro clock pins taken off the clock nets: [llength $::macro_clock_pins]"
