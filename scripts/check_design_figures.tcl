set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] physical_common.tcl]

set db_file [need_file CHECK_DB]
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$db_file holds no design" }
set dbu [$block getDbUnitsPerMicron]

# CELL CLASSES
# Fill and decap cells are left out of every figure, taps count in the area
# only, and every other standard cell counts once. Macros count in the area.
proc cell_class {master} {
  if {[$master isBlock]} { return macro }
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} { return fill }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} { return tap }
  return logic
}

# UTILIZATION
# Standard cells with taps and the macros over the core, as the flow counts it.
# The band is the floorplan check's own.
set area [dict create macro 0.0 fill 0.0 tap 0.0 logic 0.0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$class ne "logic"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { stop "$db_file has no core area" }
set utilization [expr {100.0 * ([dict get $area logic] + [dict get $area tap] + [dict get $area macro]) / $core_area}]
puts [format "utilization %.1f%% of %.0f um2 (cells %.0f, taps %.0f, macros %.0f um2, fill left out)" \
  $utilization $core_area [dict get $area logic] [dict get $area tap] [dict get $area macro]]
if {$utilization < 52.0 || $utilization > 65.0} {
  fail [format "utilization is %.1f%%, outside 52%% to 65%%" $utilization]
}

# SLVT SHARE
if {!$cells} { stop "$db_file holds no standard cells" }
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share %.1f%%, %d of %d cells without fill, decap and taps" $share $slvt $cells]
if {$share > 35.0} { fail [format "SLVT cells are %.1f%% of %d, over 35%%" $share $cells] }

# CLOCK GATING
# Each flop's clock is traced back through buffers and inverters. It is gated
# when the trace ends on an ICG, and ungated when it ends on a clock port.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "no CLK pin" }
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "an open clock pin" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "an undriven net [$net getName]" }
    set cell [[$driver getInst] getMaster]
    if {[string match ICG* [$cell getName]]} { return gate }
    if {![regexp {^(BUF|HB|INV)} [$cell getName]]} { return "[$cell getName] [[$driver getInst] getName]" }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} { return "[$cell getName] without an A pin" }
  }
  return "a chain of over 200 buffers"
}

set flops 0
set gated 0
set ungated {}
set untraced 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  incr flops
  set root [clock_root $inst]
  if {$root eq "gate"} {
    incr gated
  } elseif {[string match "port *" $root]} {
    dict incr ungated [lindex $root 1]
  } else {
    incr untraced
    if {$untraced <= 5} { fail "the clock of [$inst getName] comes from $root" }
  }
}
if {$untraced > 5} { fail "[expr {$untraced - 5}] more flops have a clock from neither a gate nor a port" }
if {!$flops} { stop "$db_file holds no flops" }
set gated_share [expr {100.0 * $gated / $flops}]
puts [format "clock gating %.1f%%, %d of %d flops behind an ICG" $gated_share $gated $flops]
dict for {port count} $ungated { puts "  $count flops straight from port $port" }
if {$gated_share < 90.0} {
  fail [format "only %.1f%% of flops are behind a clock gate, under 90%%" $gated_share]
}

verdict
