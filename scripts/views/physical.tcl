# The physical views of the layout: the abstract LEF, the netlist with power
# pins, and the netlist without them written again, which build.sh compares with
# the flow's 6_final.v. Also the list of the block's ports with their shapes
# (logs/ports.tsv), against which the other views are checked.
set check_name physical
source [file join [file dirname [info script]] common.tcl]

set db_file [need_file VIEWS_DB]
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$db_file holds no design" }
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1

# PORTS
# One line a pin shape, in database units, with the edge that it touches.
proc edge_of {box} {
  global x0 y0 x1 y1
  set edges {}
  if {[$box yMax] == $y1} { lappend edges north }
  if {[$box yMin] == $y0} { lappend edges south }
  if {[$box xMin] == $x0} { lappend edges west }
  if {[$box xMax] == $x1} { lappend edges east }
  return [expr {[llength $edges] ? [join $edges ,] : "inside"}]
}
set channel [open [need VIEWS_PORTS] w]
puts $channel "# name\tdirection\tuse\tlayer\txmin\tymin\txmax\tymax\tedge (database units of [$block getDbUnitsPerMicron] a micron; die $x0 $y0 $x1 $y1)"
set signals 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [edge_of $box]] \t]
      incr shapes
    }
  }
  if {!$shapes} { fail "port [$bterm getName] has no pin shape" }
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
close $channel
puts "views: [llength [$block getBTerms]] ports, $signals of them signals"

# NETLISTS
# Cells without a signal pin (taps, fill, decap) are left out of both, as the flow
# leaves them out of 6_final.v.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set pins 0
    foreach mterm [$master getMTerms] { incr pins [expr {[$mterm getSigType] ni {POWER GROUND}}] }
    if {!$pins} { lappend physical [$master getName] }
  }
}
set kept 0
foreach inst [$block getInsts] { incr kept [expr {[[$inst getMaster] getName] ni $physical}] }
puts "views: [llength [$block getInsts]] instances, $kept in the netlists"
set channel [open [need VIEWS_FIGURES] w]
puts $channel "ports\t[llength [$block getBTerms]]\nsignal_ports\t$signals\ninstances\t$kept"
close $channel
write_verilog -include_pwr_gnd -remove_cells $physical [need VIEWS_PG_NETLIST]
write_verilog -remove_cells $physical [need VIEWS_REWRITTEN_NETLIST]

# ABSTRACT
# Every layer that the block uses is one obstruction over the outline, as ORFS's
# abstract has it, except a layer on which the block has nothing but pins: there
# the obstruction would cover the pins themselves. On this layout that is M9,
# which holds only the VDD and VSS straps, the block's supply pins, so that the
# top can strap onto them.
set top_routing [$tech findLayer [need MAX_ROUTING_LAYER]]
set masters_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists seen($master)]} continue
  set seen($master) 1
  foreach box [concat [$master getObstructions] [join [lmap mterm [$master getMTerms] { join [lmap mpin [$mterm getMPins] { $mpin getGeometry }] }]]] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { set masters_top [expr {max($masters_top, [$layer getRoutingLevel])}] }
  }
}
set lowest [expr {max($masters_top, [$top_routing getRoutingLevel]) + 1}]
set pin_only {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest} continue
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { if {[$box getTechLayer] eq $layer} { lappend pins $box } }
    }
  }
  set other 0
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
        } elseif {[$box getTechLayer] ne $layer} continue
        incr shapes
        set inside 0
        foreach pin $pins {
          if {[$box xMin] >= [$pin xMin] && [$box yMin] >= [$pin yMin] && [$box xMax] <= [$pin xMax] && [$box yMax] <= [$pin yMax]} { set inside 1; break }
        }
        if {!$inside} { incr other }
      }
    }
  }
  puts "views: [$layer getName]: [llength $pins] pin shapes, $shapes special shapes, $other of them outside the pins"
  if {$shapes && !$other} { lappend pin_only [$layer getName] }
}

set lef [need VIEWS_LEF]
write_abstract_lef -bloat_occupied_layers $lef.orfs
set channel [open $lef.orfs]
set text [read $channel]
close $channel
file delete $lef.orfs
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} { stop "the abstract has no obstruction" }
set obstruction [string range $text {*}$section]
foreach layer $pin_only {
  if {![regsub "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $obstruction \n obstruction]} {
    stop "the abstract has no obstruction on $layer to take off"
  }
  puts "views: obstruction on $layer left out, where the block has only pins"
}
set text [string replace $text {*}$section $obstruction]
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
verdict
