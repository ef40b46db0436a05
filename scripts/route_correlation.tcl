# Global-route estimate against the routed and extracted layout, on the worst
# routed setup paths. Run once with CORRELATION_MODE=routed, which picks the
# paths and writes their endpoints and nets, and once with CORRELATION_MODE=grt
# on the global-route database, which reads that list. Each run writes a table
# of endpoints and one of nets.
source $::env(SCRIPTS_DIR)/load.tcl

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set mode [need CORRELATION_MODE]
set out [need CORRELATION_DIR]
set paths [expr {[info exists ::env(CORRELATION_PATHS)] ? $::env(CORRELATION_PATHS) : 40}]
file mkdir $out

# DESIGN AND PARASITICS
if {$mode eq "routed"} {
  load_design 6_final.odb 6_final.sdc
  set spef [need CORRELATION_SPEF]
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
} elseif {$mode eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  source $::env(PROJECT_DIR)/flow/grt_pre.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  error "CORRELATION_MODE is $mode, not routed or grt"
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns

# ENDPOINTS AND NETS
# The routed run chooses them, and the global-route run reads the same list.
set list_file $out/paths.txt
if {$mode eq "routed"} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count [expr {5 * $paths}] \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq ""} continue
      lappend pins $pin
    }
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $pins]
  }
  set endpoints {}
  set nets {}
  foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$paths - 1}]] {
    lassign $item slack endpoint pins
    lappend endpoints $endpoint
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set name [get_full_name $net]
      if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
    }
  }
  set stream [open $list_file w]
  puts $stream [list $endpoints $nets]
  close $stream
} else {
  if {![file readable $list_file]} { error "no path list $list_file: run the routed mode first" }
  set stream [open $list_file]
  lassign [read $stream] endpoints nets
  close $stream
}
if {![llength $endpoints] || ![llength $nets]} { error "no paths found" }

set stream [open $out/endpoints_$mode.tsv w]
puts $stream "endpoint\tslack_ps"
foreach endpoint $endpoints {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} { error "no pin $endpoint" }
  set slack [get_property $pin slack_max]
  puts $stream [format "%s\t%.1f" $endpoint $slack]
}
close $stream

# Wire length, by layer, from the router's own report, and the wire and pin
# capacitance at the slow corner from OpenSTA.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $out/nets_$mode.tsv w]
puts $stream "net\tfanout\thpwl_um\tlength_um\tlayers\twire_ff\tpin_ff"
foreach name $nets {
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} { error "no net $name in the $mode database" }
  set net [sta::sta_to_db_net $sta_net]
  set box [odb::newSetFromRect 0 0 0 0]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$pin_box xCenter]
    lappend ys [$pin_box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]

  sta::redirect_string_begin
  if {$mode eq "routed"} {
    report_wire_length -net [$net getName] -detailed_route -verbose
  } else {
    report_wire_length -net [$net getName] -global_route -verbose
  }
  set lengths [sta::redirect_string_end]
  set total ""
  set layers {}
  foreach line [split $lengths "\n"] {
    if {[regexp {^\s*Layer\s+(M\d+)\s*:\s*([0-9.]+)um} $line -> layer value] && $value > 0} {
      lappend layers "$layer=$value"
    }
    if {[regexp -nocase {(?:length|wire length)[^0-9]*([0-9.]+)\s*um} $line -> value]} {
      set total $value
    }
  }
  if {$total eq ""} { error "no wire length for $name in:\n$lengths" }

  sta::redirect_string_begin
  report_net -corner slow $name
  set report [sta::redirect_string_end]
  if {![regexp {Pin capacitance:\s*([0-9.]+)} $report -> pin_cap]
      || ![regexp {Wire capacitance:\s*([0-9.]+)} $report -> wire_cap]} {
    error "no capacitance for $name in:\n$report"
  }
  puts $stream [format "%s\t%d\t%.1f\t%s\t%s\t%s\t%s" $name \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] $hpwl $total \
    [join $layers ","] $wire_cap $pin_cap]
}
close $stream
puts "correlation: [llength $endpoints] endpoints and [llength $nets] nets written to $out"
