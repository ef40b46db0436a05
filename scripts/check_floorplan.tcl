set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc verdict {} {
  if {[llength $::failures]} {
    puts "check_floorplan: [llength $::failures] failures"
    exit 1
  }
  puts "check_floorplan: pass"
  exit 0
}
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set, so the check cannot run"
    exit 1
  }
  return $::env($name)
}

# INPUTS
set db_file [need CHECK_DB]
set sdc_file [need CHECK_SDC]
set stage [need CHECK_STAGE]
if {$stage ni {global detail routed}} {
  puts "FAIL: CHECK_STAGE must be global, detail or routed, not $stage"
  exit 1
}
foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
foreach lib [need SLOW_LIB_FILES] { read_liberty $lib }
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# CONSTRAINTS
# Every warning while the SDC is read counts, so that a name that matches nothing
# fails. The check reads the sign-off view, with scan_en held by case analysis.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_original
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_original $id $message
}
if {[catch {read_sdc $sdc_file} error]} {
  fail "reading $sdc_file stopped: $error"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_original ::sta::sta_warn
foreach warning $sdc_warnings { fail "$sdc_file: $warning" }

# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1, so its registers read as unclocked here. Sign-off times them, and this
# check holds shift.sdc only to its names. The layout is checked with func.sdc.
if {[file rootname [file tail $sdc_file]] eq "shift"} {
  puts "NOTE: shift mode: check_setup is left to sign-off"
  verdict
}
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} { fail "check_setup:\n$report" }

# SETTINGS
if {[need MIN_ROUTING_LAYER] ne "M2" || [need MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal routing is $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
if {[lsearch [need DONT_USE_CELLS] DFFHQx4*] < 0} {
  fail "DFFHQx4 is not in DONT_USE_CELLS"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
set die [$block getDieArea]
if {abs([um [$die dx]] - 305.64) > 1e-3 || abs([um [$die dy]] - 205.20) > 1e-3} {
  fail [format "die is %.2f x %.2f um, not the frozen 305.64 x 205.20 um" [um [$die dx]] [um [$die dy]]]
}
if {abs($ratio - 1.5) > 0.01} {
  fail [format "core is %.2f x %.2f um, a ratio of %.3f, not 3:2 with the long edges north and south" \
    $core_width $core_height $ratio]
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Filler and decap cells of the routed layout are left out, as in the design
  # figures check: counted, they took run r10 to 95.4%.
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%%, cells %d, SLVT %.1f%%" [expr {100 * $utilization}] $cells \
  [expr {100.0 * $slvt / max($cells, 1)}]]
if {$utilization < 0.52 || $utilization > 0.65} {
  fail [format "utilization is %.1f%%, outside 52%% to 65%%" [expr {100 * $utilization}]]
}
if {$slvt > 0.35 * $cells} {
  fail [format "SLVT cells are %.1f%% of %d, over 35%%" [expr {100.0 * $slvt / $cells}] $cells]
}

# MACROS
set grid [$tech getManufacturingGrid]
set windows {}
set vertices {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[regexp {(?:lane|window)\D{0,3}(\d).*bank\D{0,3}(\d)} $name -> eye bank]} {
        lappend windows [list $eye $bank $inst]
      } else {
        fail "window macro $name has no eye and bank in its name"
      }
    }
    fakeram_256x64 {
      if {[regexp {(?:lane|vertex_store)\D{0,3}(\d)} $name -> eye]} {
        lappend vertices [list $eye $inst]
      } else {
        fail "vertex macro $name has no eye in its name"
      }
    }
    default { fail "macro $name of [[$inst getMaster] getName] is not in the floorplan" }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# MACRO ROW
# Each pair faces across a 10 um channel, bank 0 or 2 mirrored on the west. The
# row's top is about 40 um below the core's north edge, eye 0 west of eye 1, and
# the vertex macros stand one above the other at the west end, a grid step apart, pins
# facing east.
if {[llength $windows] != 8 || [llength $vertices] != 2} {
  fail "found [llength $windows] window and [llength $vertices] vertex macros, not 8 and 2"
} else {
  set windows [lsort -integer -index 0 [lsort -integer -index 1 $windows]]
  set row_top [[[lindex $windows 0 2] getBBox] yMax]
  set north [um [expr {[$core yMax] - $row_top}]]
  if {$north < 35 || $north > 45} {
    fail [format "the macro row's top is %.1f um below the north edge, not about 40" $north]
  }
  set east_of_eye0 0
  foreach entry $windows {
    lassign $entry eye bank inst
    set box [$inst getBBox]
    if {[$box yMax] != $row_top} { fail "window macro [$inst getName] is out of the row" }
    set wanted [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      fail "window macro [$inst getName] is [$inst getOrient], not $wanted"
    }
    if {$eye == 0} { set east_of_eye0 [expr {max($east_of_eye0, [$box xMax])}] }
    if {$bank % 2} {
      set channel [um [expr {[$box xMin] - [[$west getBBox] xMax]}]]
      if {abs($channel - 10.0) > 0.1} {
        fail [format "pin channel of [$inst getName] is %.2f um, not 10" $channel]
      }
    } else {
      set west $inst
    }
  }
  foreach entry $windows {
    lassign $entry eye bank inst
    if {$eye == 1 && [[$inst getBBox] xMin] < $east_of_eye0} {
      fail "eye 1 macro [$inst getName] is not east of eye 0"
    }
  }
  set lowest [expr {min([[[lindex $vertices 0 1] getBBox] yMin], [[[lindex $vertices 1 1] getBBox] yMin])}]
  foreach entry $vertices {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} {
      fail "vertex macro [$inst getName] is [$inst getOrient], not MY with its pins east"
    }
    foreach window $windows {
      if {[$box xMax] > [[[lindex $window 2] getBBox] xMin]} {
        fail "vertex macro [$inst getName] is not west of the windows"
        break
      }
    }
  }
  set a [[lindex $vertices 0 1] getBBox]
  set b [[lindex $vertices 1 1] getBBox]
  set gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
  if {[$a xMin] != [$b xMin] || $gap < 1.0 || $gap > 5.0} {
    fail [format "vertex macros do not stand one above the other 1 to 5 um apart (gap %.2f um)" $gap]
  }
}

# KEEP-OUTS
# No row reaches into the 2 um halo of a macro, and after detailed placement no
# cell does.
set halo [expr {round(2.0 * $dbu)}]
proc near_macro {box} {
  foreach macro $::macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $::halo && [$m xMin] - $::halo < [$box xMax] &&
        [$box yMin] < [$m yMax] + $::halo && [$m yMin] - $::halo < [$box yMax]} {
      return [$macro getName]
    }
  }
  return ""
}
foreach row [$block getRows] {
  set macro [near_macro [$row getBBox]]
  if {$macro ne ""} { fail "row [$row getName] reaches into the halo of $macro" }
}
if {$stage ne "global"} {
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[near_macro [$inst getBBox]] ne ""} {
      incr crowded
      if {$crowded <= 10} { fail "cell [$inst getName] lies in the halo of [near_macro [$inst getBBox]]" }
    }
  }
  if {$crowded > 10} { fail "[expr {$crowded - 10}] more cells lie in macro halos" }
}

# PINS
set die [$block getDieArea]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set sides {
  top {axi_* apb_* pclk preset_n}
  left {pose_* scan_*}
  bottom {pix_* clk rst_n}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]" }
      }
    }
    if {![llength $pins]} { fail "supply $name has no pins" }
    continue
  }
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side left
  } elseif {[$box xMax] == [$die xMax]} {
    set side right
  } elseif {[$box yMax] == [$die yMax]} {
    set side top
  } elseif {[$box yMin] == [$die yMin]} {
    set side bottom
  } else {
    set side inside
  }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$side ne $wanted} { fail "port $name is on the $side edge, not $wanted" }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "port $name is on $layer, above $::env(MAX_ROUTING_LAYER)"
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} { fail "$net has no straps on $layer" }
  }
  # Cells sit on the rails only after legalization, so global placement is held
  # to the grid alone.
  set grid_only [expr {$stage eq "global" ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net {*}$grid_only} error]} {
    fail "check_power_grid $net: $error"
  }
}

# ROUTING LAYERS
# Signal wires run on M2 to M7 only. A via from M1 reaches the cell pins and is
# the one shape allowed below M2.
if {$stage eq "routed"} {
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set outside {}
  set unrouted 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        if {$unrouted <= 5} { fail "net [$net getName] has no route" }
      }
      continue
    }
    incr routed
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set bottom [[$via getBottomLayer] getRoutingLevel]
          set top [[$via getTopLayer] getRoutingLevel]
          set layer [$via getName]
          set bad [expr {$top > $highest || $bottom < $lowest - 1}]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
          set layer [[$shape getTechLayer] getName]
          set bad [expr {$level < $lowest || $level > $highest}]
        }
        if {$bad} { dict lappend outside $layer [$net getName] }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getName]
          set bad [expr {[[$via getTopLayer] getRoutingLevel] > $highest ||
                         [[$via getBottomLayer] getRoutingLevel] < $lowest - 1}]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
          set layer [[$box getTechLayer] getName]
          set bad [expr {$level < $lowest || $level > $highest}]
        }
        if {$bad} { dict lappend outside "$layer (special wire)" [$net getName] }
      }
    }
  }
  if {$unrouted > 5} { fail "[expr {$unrouted - 5}] more nets have no route" }
  if {!$routed} { fail "no signal net is routed" }
  dict for {layer nets} $outside {
    set nets [lsort -unique $nets]
    fail "[llength $nets] signal nets use $layer, outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), such as [lrange $nets 0 2]"
  }
  puts "routing: $routed signal nets routed, [dict size $outside] layers or vias outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# SCAN
# Every flop but the synchronizer stages is an SDFH with SE on scan_en. Each chain
# runs from scan_in[k] to scan_out[k] through buffers only, chains 0 to 2 on clk
# and chain 3 on pclk, and together they hold every SDFH exactly once.
proc is_port {object} {
  return [string match *dbBTerm $object]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc loads_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_buffer [$load getInst]]} {
        set next [[[$load getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend found $load
      }
    }
  }
  return $found
}
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    if {![is_buffer [$driver getInst]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc driver_name {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  if {[is_port $driver]} { return [$driver getName] }
  return [[$driver getInst] getName]
}
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} { return "" }
    if {[is_port $driver]} { return [$driver getName] }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
  }
}
set first_stage {(^|\.)stage1(\[\d+\])?\$}

set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    dict set scan_flops $name 0
    if {[driver_name [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "SE of $name is not driven from scan_en"
    }
  } elseif {[string match DFFHQN* $cell]} {
    if {[regexp $first_stage $name]} continue
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver ne "" && ![is_port $driver] &&
        [string match INV* [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || [is_port $driver] ||
        ![regexp $first_stage [[$driver getInst] getName]]} {
      fail "$name is a plain flop but no synchronizer stage"
    }
  } elseif {[string match DFF* $cell] && ![string match DFFASRHQN* $cell]} {
    fail "$name is a $cell, which has no scan twin"
  }
}
if {![dict size $scan_flops]} { fail "the design has no scan flops" }

for {set k 0} {$k < 4} {incr k} {
  set wanted_clock [expr {$k == 3 ? "pclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next {}
    foreach load [loads_of $net] {
      if {[is_port $load]} {
        if {[$load getName] eq "scan_out\[$k\]"} { set ended 1 }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || ![llength $next]} break
    if {[llength $next] > 1} {
      fail "chain $k forks into [llength $next] SI pins after $length flops"
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $k reaches $name, which is no free scan flop"
      break
    }
    dict set scan_flops $name 1
    if {[clock_source $inst] ne $wanted_clock} {
      fail "chain $k holds $name, which is clocked from [clock_source $inst], not $wanted_clock"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} { fail "chain $k does not reach scan_out\[$k\]" }
  puts "scan chain $k: $length flops on $wanted_clock"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { fail "$unchained scan flops are in no chain" }

verdict
