set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CORE SIZE
# The outline was frozen with the RTL, at 54% utilization of the frozen netlist
# and 3:2, so a later netlist change moves the utilization and not the die. Flops
# are counted at the size of their scan twin, which replaces them right after
# this step.
set core_width 301.32
set core_height 200.88
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin $::env(CORE_MARGIN)
utl::info FLW 1 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# MACRO ROW
# Window pairs face each other across a pin channel, the west macro of each pair
# mirrored (MY), so both pin edges line up on the channel. Neighbouring pairs abut
# back to back. The vertex macros sit mirrored at the west end, their pins facing
# east across a channel of their own. The row is centred in x, with its top 40 um
# below the core's north edge.
set window_master fakeram_256x128
set vertex_master fakeram_256x64
set pin_channel 10.0

set windows {}
set vertices {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {(?:lane|window)\D{0,3}(\d).*bank\D{0,3}(\d)} $name -> eye bank]} {
        utl::error FLW 2 "window macro $name has no eye and bank in its name"
      }
      lappend windows [list $eye $bank $inst]
    }
    fakeram_256x64 {
      if {![regexp {(?:lane|vertex_store)\D{0,3}(\d)} $name -> eye]} {
        utl::error FLW 3 "vertex macro $name has no eye in its name"
      }
      lappend vertices [list $eye $inst]
    }
  }
}
if {[llength $windows] != 8 || [llength $vertices] != 2} {
  utl::error FLW 4 "expected 8 $window_master and 2 $vertex_master, found [llength $windows] and [llength $vertices]"
}
set windows [lsort -integer -index 1 $windows]
set windows [lsort -integer -index 0 $windows]
set vertices [lsort -integer -index 0 $vertices]

set window_width [um [[$db findMaster $window_master] getWidth]]
set window_height [um [[$db findMaster $window_master] getHeight]]
set vertex_width [um [[$db findMaster $vertex_master] getWidth]]
set vertex_height [um [[$db findMaster $vertex_master] getHeight]]
set pair_width [expr {2 * $window_width + $pin_channel}]
set row_width [expr {$vertex_width + $pin_channel + 4 * $pair_width}]
if {$row_width + 2 * $pin_channel > $core_width} {
  utl::error FLW 5 "macro row of $row_width um does not fit a core of $core_width um"
}

# Macro origins snap to 2.16 um, a whole number of rows and of M4 tracks.
set grid 2.16
set row_bottom [expr {$grid * floor(($margin + $core_height - 40.0 - $window_height) / $grid)}]
set x [expr {$site_width * round(($margin + ($core_width - $row_width) / 2.0) / $site_width)}]

# The two vertex macros stand one grid step apart. Abutted, the upper macro's
# lowest pins lay 48 nm above the lower one's M4 obstruction, closer than the
# spacing rule allows, and the router left that violation in place.
set y $row_bottom
foreach entry $vertices {
  place_macro -macro_name [[lindex $entry 1] getName] -location [list $x $y] -orientation MY
  set y [expr {$y + $vertex_height + $grid}]
}
set x [expr {$x + $vertex_width + $pin_channel}]

foreach entry $windows {
  lassign $entry eye bank inst
  if {$bank % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation MY
    set x [expr {$x + $window_width + $pin_channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation R0
    set x [expr {$x + $window_width}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PINS
# AXI sits over the fill path in the middle of the north band, APB and pclk to its
# west. Pose and scan enter on the west edge, pose in the north half near the grid
# unit. Each lane's pixel bits leave the south edge under that lane, with the
# handshake, clk and rst_n between them so that the tree starts mid-die.
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}
proc edge_span {side from to} {
  set die [[ord::get_db_block] getDieArea]
  set length [um [expr {$side in {top bottom} ? [$die dx] : [$die dy]}]]
  return [format "%s:%.2f-%.2f" $side [expr {$from * $length}] [expr {$to * $length}]]
}

set apb_pins [concat {pclk preset_n} [bus apb_*]]
set axi_pins [bus axi_*]
set pose_pins [bus pose_*]
set scan_pins [bus scan_*]
set lane0_pins [lrange [bus pix_data*] 0 29]
set lane1_pins [lrange [bus pix_data*] 30 59]
set middle_pins [concat {clk rst_n} [bus {pix_valid pix_ready pix_eye pix_sof pix_eot}]]

set_io_pin_constraint -pin_names $apb_pins -region [edge_span top 0.05 0.32]
set_io_pin_constraint -pin_names $axi_pins -region [edge_span top 0.36 0.95]
set_io_pin_constraint -pin_names $pose_pins -region [edge_span left 0.45 0.97]
set_io_pin_constraint -pin_names $scan_pins -region [edge_span left 0.05 0.30]
set_io_pin_constraint -pin_names $lane0_pins -region [edge_span bottom 0.25 0.47]
set_io_pin_constraint -pin_names $middle_pins -region [edge_span bottom 0.47 0.53]
set_io_pin_constraint -pin_names $lane1_pins -region [edge_span bottom 0.53 0.75]
foreach group [list $apb_pins $axi_pins $pose_pins $scan_pins $lane0_pins $lane1_pins] {
  set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers M4 -ver_layers M5
