# CLOCK-PIN SLEW (sourced by flow/eco.tcl in its full mode)
# A clock net that brings a register's clock pin over the bar is driven by one
# buffer or inverter across loads that placement spread: on r15, lane 1's
# interpolator stage-4 net (one BUFx12f, 13 loads over 107 x 22 um) gave 230 ps at
# TT, and lane 1's fill-buffer leaf nets 60 to 105 ps, against the 60 ps bar.
# The net's driver gets a twin of the same master on the same input net. The twin
# takes the half of the loads (split at the median along the wider spread) whose
# middle lies further from the driver, and each of the two stands at the middle of
# its own half, so both halves keep the same number of stages from the root.
# The bar is in the SDC's time unit (ps) and read at the worst corner loaded; a
# driver that is not a buffer or inverter is listed and left.
proc eco_middle {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc eco_clock_slew {bar} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $bar} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock slew: no database net for [get_full_name $pin]"
    }
    set net [$iterm getNet]
    dict set nets [$net getId] $net
  }
  set split 0
  set left {}
  dict for {id net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { lappend left "[$net getName] (no driver)"; continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend left "[$net getName] (driven by [$master getName])"
      continue
    }
    set input NULL
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] < 2} { lappend left "[$net getName] ([llength $loads] load)"; continue }
    # split along the wider spread of the loads, at the median
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach iterm $loads { lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm] }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }]
    set high [lmap item [lrange $keyed $half end] { lindex $item 1 }]
    # the twin takes the half whose middle lies further from the driver
    lassign [$inst getLocation] dx dy
    set d [list $dx $dy]
    set mlow [eco_middle $low]
    set mhigh [eco_middle $high]
    set dlow [expr {abs([lindex $mlow $axis] - [lindex $d $axis])}]
    set dhigh [expr {abs([lindex $mhigh $axis] - [lindex $d $axis])}]
    if {$dlow > $dhigh} {
      lassign [list $low $mlow $mhigh] moved mm mk
    } else {
      lassign [list $high $mhigh $mlow] moved mm mk
    }
    # a later round numbers on past the twins that an earlier one left
    set name "eco_clock_twin_[incr ::eco_twins]"
    while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
      set name "eco_clock_twin_[incr ::eco_twins]"
    }
    set twin [odb::dbInst_create $block $master $name]
    if {$twin eq "NULL"} { error "clock slew: no twin $name of [$inst getName]" }
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { $iterm connect [$input getNet] }
      if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $twin_net }
    }
    foreach iterm $moved { $iterm disconnect; $iterm connect $twin_net }
    $twin setLocation {*}$mm
    $twin setOrient R0
    $twin setPlacementStatus PLACED
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$mk
    incr split
    puts [format "ECO: clock net %s: %d loads, twin %s takes %d (%.1f, %.1f um), driver moves to (%.1f, %.1f um)" \
      [$net getName] [llength $loads] $name [llength $moved] \
      [expr {[lindex $mm 0] / 1000.0}] [expr {[lindex $mm 1] / 1000.0}] \
      [expr {[lindex $mk 0] / 1000.0}] [expr {[lindex $mk 1] / 1000.0}]]
  }
  puts "ECO: clock-pin slew over $bar ps: [dict size $nets] nets, $split split, [llength $left] left: [lrange $left 0 9]"
  return $split
}
