read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {4.0 / [$block getDbUnitsPerMicron]}]
set width [expr {int([$die dx] * $scale) + 1}]
set height [expr {int([$die dy] * $scale) + 1}]

# COLOURS BY UNIT
# Cells take the colour of the unit in their name, lane 1 a darker shade of lane
# 0. Cells that the flow added (buffers, taps) are grey, macros dark blue.
set palette {
  grid {230 159 0} srt_divider {240 200 80} vertex_store {86 180 233} tile_setup {0 158 115}
  interp {120 200 120} window {204 121 167} predictor {213 94 0} fill_buffer {250 130 90}
  axi_master {200 60 60} filter {0 114 178} output {150 90 200} apb_regs {180 180 60}
  config_shadow {140 140 40} frame_ctrl {100 100 100} pose_input {255 220 120}
}
proc colour {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} { return {30 40 90} }
  if {[$master getType] eq "CORE_WELLTAP"} { return {215 215 215} }
  set shade 1.0
  if {[regexp {lane\[1\]} $name]} { set shade 0.65 }
  foreach part [split $name .] {
    if {[regexp {^u_(.*)$} $part -> unit] && [dict exists $::palette $unit]} {
      return [lmap value [dict get $::palette $unit] { expr {int($value * $shade)} }]
    }
  }
  return {170 170 170}
}

set pixels [lrepeat [expr {$width * $height}] {255 255 255}]
foreach macros {1 0} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock] != $macros} continue
    set box [$inst getBBox]
    set colour [colour $inst]
    set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
    set x1 [expr {max($x0, int(([$box xMax] - [$die xMin]) * $scale) - 1)}]
    set y0 [expr {int(([$box yMin] - [$die yMin]) * $scale)}]
    set y1 [expr {max($y0, int(([$box yMax] - [$die yMin]) * $scale) - 1)}]
    for {set y $y0} {$y <= $y1} {incr y} {
      set row [expr {($height - 1 - $y) * $width}]
      for {set x $x0} {$x <= $x1} {incr x} { lset pixels [expr {$row + $x}] $colour }
    }
    if {!$macros} continue

    # Macro outline, with the pin edge in yellow.
    set pin_x [expr {[$inst getOrient] in {MY R180} ? $x1 : $x0}]
    for {set y $y0} {$y <= $y1} {incr y} {
      set row [expr {($height - 1 - $y) * $width}]
      lset pixels [expr {$row + $x0}] {255 255 255}
      lset pixels [expr {$row + $x1}] {255 255 255}
      foreach x [list $pin_x [expr {$pin_x == $x0 ? $x0 + 1 : $x1 - 1}]] {
        lset pixels [expr {$row + $x}] {250 210 0}
      }
    }
  }
}

# PINS
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {min($width - 1, int(([$box xCenter] - [$die xMin]) * $scale))}]
    set y [expr {min($height - 1, int(([$box yCenter] - [$die yMin]) * $scale))}]
    lset pixels [expr {($height - 1 - $y) * $width + $x}] {0 0 0}
  }
}

set file [open $::env(PICTURE_FILE) wb]
puts -nonewline $file "P6\n$width $height\n255\n"
foreach pixel $pixels { puts -nonewline $file [binary format ccc {*}$pixel] }
close $file
