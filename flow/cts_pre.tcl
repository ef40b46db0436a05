# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, so it is estimated on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT GATES
# The root gates stand next to the clock port, so that each gated subtree starts
# at the top of the tree.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMax] + 6 * $dbu}]
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_gate_grid|u_gate_fill|g_lane_gate.*\.u_gate_lane)\.u_icg$} [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 4} { error "found [llength $root_gates] root clock gates, not 4" }
set offset [expr {-3 * $dbu}]
foreach gate $root_gates {
  $gate setLocation [expr {$root_x + $offset}] $root_y
  $gate setPlacementStatus PLACED
  set offset [expr {$offset + 2 * $dbu}]
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before
# the registers that face them. Their clock pins leave the net here and rejoin the
# register tree after it is built (cts_post.tcl). A gated net that clocks only a
# macro stays, so that the tree builder buffers it: unbuffered, the vertex store
# gates of run r6 reached their macros about 190 ps after the flops that drive them.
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
