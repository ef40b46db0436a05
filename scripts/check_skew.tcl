set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] physical_common.tcl]

# Skew is the spread of the clock's arrival over every sink of one clock, the
# latest minus the earliest active edge at any register or macro clock pin,
# gated sinks included. Derates are removed, so that the figure is the tree's
# own and not the worst pair of report_clock_skew.
set limit_ps 80.0
if {[info exists ::env(SKEW_LIMIT_PS)]} { set limit_ps $::env(SKEW_LIMIT_PS) }

# INPUTS
set corner [need CHECK_CORNER]
set sdc_file [need_file CHECK_SDC]
set db_file [need_file CHECK_DB]
set spef_file [need CHECK_SPEF]
set mode [file rootname [file tail $sdc_file]]

read_corner $corner
read_db $db_file
read_constraints $sdc_file

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in
# shift mode the arrivals are read with scan_en free. The gate's CLK to GCLK arc
# is the same either way.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
unset_timing_derate
read_parasitics $spef_file

# SKEW
# All sinks of the kit trigger on the rising edge except the DFFL flops.
proc active_arrival {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[string match DFFL* $cell] ? "fall" : "rise"}]
  return [get_property $pin arrival_max_$edge]
}

set clocks [all_clocks]
if {![llength $clocks]} { stop "$sdc_file defines no clock" }
foreach clock $clocks {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    fail "clock $name reaches no sink"
    continue
  }
  set earliest {}
  set latest {}
  set arrivals {}
  set unclocked 0
  foreach pin $sinks {
    set arrival [active_arrival $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
      if {$unclocked <= 5} { fail "[get_full_name $pin] has no arrival of $name" }
      continue
    }
    lappend arrivals $arrival
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  if {$unclocked > 5} { fail "[expr {$unclocked - 5}] more sinks have no arrival of $name" }
  if {$earliest eq ""} continue
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "skew %s %s %s: %.1f ps over %d sinks, arrival %.1f to %.1f ps" $corner $mode $name \
    $skew [llength $sinks] [lindex $earliest 0] [lindex $latest 0]]
  puts "  earliest [lindex $earliest 1]"
  puts "  latest   [lindex $latest 1]"
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "  percentiles 1/5/50/95/99: %s ps" [join [lmap fraction {0.01 0.05 0.5 0.95 0.99} {
    format %.1f [lindex $arrivals [expr {min($count - 1, int($fraction * $count))}]]
  }] /]]
  if {$skew > $limit_ps} {
    fail [format "clock %s skew is %.1f ps at %s in mode %s, over %.0f ps" $name $skew $corner $mode $limit_ps]
  }
}

# CLOCK SLEW
# The limits come back from write_sdc, which prints each one on a line of its
# own. A limit on the design or on a clock without -data_path covers the clock
# paths.
set written [file tempfile sdc_copy .sdc]
close $written
write_sdc -no_timestamp $sdc_copy
set stream [open $sdc_copy]
set lines [split [read $stream] "\n"]
close $stream
file delete $sdc_copy

set slew_limits {}
foreach line $lines {
  if {![string match "set_max_transition *" $line]} continue
  if {![regexp {^set_max_transition\s+((?:-\S+\s+)*)([0-9.eE+-]+)\s+\[(current_design|get_clocks)\s*\{?([^\]\}]*)\}?\]\s*$} \
          $line -> options value kind objects]} {
    fail "cannot parse the slew limit: $line"
    continue
  }
  if {[string match *-data_path* $options]} continue
  if {$kind eq "current_design"} {
    set covered [lmap clock $clocks { get_name $clock }]
  } else {
    set covered $objects
  }
  foreach name $covered {
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]
}

# Every pin from the clock port through buffers, inverters and clock gates down
# to the sinks.
proc tree_pins {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
  set pins [list [get_ports $port]]
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![$iterm isInputSignal] || ![is_tree_cell $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [lsort -unique $pins]
}

if {![dict size $slew_limits]} {
  puts "NOTE: $sdc_file sets no limit on clock-path slew"
}
dict for {name limit} $slew_limits {
  set clock [get_clocks $name]
  set worst {0 ""}
  set over 0
  set count 0
  foreach source [get_property $clock sources] {
    foreach pin [tree_pins [get_full_name $source]] {
      if {$pin eq "NULL"} {
        fail "a pin of the $name tree is unknown to the timer"
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
      if {$slew > $limit} {
        incr over
        if {$over <= 5} { fail [format "clock slew %.1f ps at %s, over the %s limit of %.1f ps" $slew [get_full_name $pin] $name $limit] }
      }
    }
  }
  if {$over > 5} { fail [format "%d more %s tree pins are over %.1f ps" [expr {$over - 5}] $name $limit] }
  if {!$count} { fail "found no pin of the $name tree" }
  puts [format "clock slew %s %s %s: worst %.1f ps at %s over %d pins, limit %.1f ps" $corner $mode $name \
    [lindex $worst 0] [lindex $worst 1] $count $limit]
}

verdict
