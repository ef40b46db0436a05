# Reads the abstract LEF back in a fresh session, with the technology LEF alone,
# and holds it to the layout's ports (logs/ports.tsv) and to the specification's
# pin sides: every port a pin with the layout's direction, layer and shapes, on
# the edge and layer that doc/plan.rst (Bands and pins) gives it, the supply pins
# on M9 only, the outline of the die, and obstructions on the layers below.
set check_name check_lef
source [file join [file dirname [info script]] common.tcl]

read_lef [need_file TECH_LEF]
set lef [need_file VIEWS_LEF]
if {[catch {read_lef $lef} error]} { stop "$lef does not read: $error" }
set master "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster [need VIEWS_TOP]]] ne "NULL"} { set master $found }
}
if {$master eq "NULL"} { stop "$lef holds no macro [need VIEWS_TOP]" }

set ports [::views::ports]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
regexp {die (\d+) (\d+) (\d+) (\d+)} [exec head -1 [need VIEWS_PORTS]] -> x0 y0 x1 y1
if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
  fail "the macro is [$master getWidth] x [$master getHeight], the die [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
}
if {[$master getType] ne "BLOCK"} { fail "the macro's class is [$master getType], not BLOCK" }

# doc/plan.rst, Bands and pins
set sides {
  axi_* {north M5} apb_* {north M5} pclk {north M5} preset_n {north M5}
  pose_* {west M4} scan_* {west M4}
  pix_* {south M5} clk {south M5} rst_n {south M5}
  VDD {inside M9} VSS {inside M9}
}

set pins 0
foreach mterm [$master getMTerms] {
  incr pins
  set name [$mterm getName]
  if {![dict exists $ports $name]} { fail "pin $name is no port of the layout"; continue }
  set shapes [dict get $ports $name]
  lassign [lindex $shapes 0] direction use
  if {[$mterm getIoType] ne $direction} { fail "$name is [$mterm getIoType] in the LEF, $direction in the layout" }
  if {[$mterm getSigType] ne $use} { fail "$name is [$mterm getSigType] in the LEF, $use in the layout" }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set expected [lmap shape $shapes { lrange $shape 2 6 }]
  if {[lsort $drawn] ne [lsort $expected]} { fail "$name: the LEF's shapes $drawn, the layout's $expected" }
  set side [::views::first_match $sides $name]
  if {$side eq ""} { fail "the specification gives $name no side"; continue }
  lassign $side edge layer
  foreach shape $shapes {
    if {[lindex $shape 2] ne $layer} { fail "$name is on [lindex $shape 2], the specification puts it on $layer" }
    if {[lindex $shape 7] ne $edge} { fail "$name is on the edge [lindex $shape 7], the specification puts it $edge" }
  }
}
if {$pins != [dict size $ports]} { fail "the LEF has $pins pins, the layout [dict size $ports] ports" }

# Obstructions: on every layer that the layout uses up to M8, none on M9, where
# the block has only its supply pins.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set blocked [$layer getName] 1 }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $blocked $layer]} { fail "no obstruction on $layer" }
}
if {[dict exists $blocked M9]} { fail "an obstruction on M9 covers the supply pins" }
puts "views: $lef: $pins pins ([dict size $ports] ports in the layout), obstructions on [join [dict keys $blocked] { }]"
verdict
