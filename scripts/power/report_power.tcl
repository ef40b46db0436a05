set check_name report_power
source [file join [file dirname [info script]] .. physical_common.tcl]

set corner [need CHECK_CORNER]
set sdc_file [need_file CHECK_SDC]
set db_file [need_file CHECK_DB]
set spef_file [need CHECK_SPEF]
set saif_file [need_file CHECK_SAIF]
set scope [need CHECK_SCOPE]

read_corner $corner
read_db $db_file
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_parasitics $spef_file

# PARASITICS
if {$spef_file ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set lines [split [string trim $report] "\n"]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    stop "report_parasitic_annotation gave no count:\n$report"
  }
  # A driver whose net has no load has no wire to extract: the tree builder's
  # dummy loads (clkload*), unused macro outputs, unread inputs and clock buffers
  # left without loads. Only drivers with loads count against the bar.
  set loaded 0
  set listed 0
  set examples {}
  set partial ""
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    # The list ends where the count of partly annotated drivers begins.
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} break
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      # An input port drives the top net of its own name.
      set net [get_nets -quiet $name]
    } else {
      stop "cannot find the unannotated driver $name"
    }
    # An output pin on no net (the dummy loads' outputs) gives NULL.
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] == 0} continue
    incr loaded
    if {[llength $examples] < 5} { lappend examples $name }
  }
  if {$listed != $unannotated} { stop "report_parasitic_annotation listed $listed of $unannotated unannotated drivers" }
  if {$partial eq ""} { stop "report_parasitic_annotation gave no count of partly annotated drivers" }
  if {$partial > 0} { puts "parasitics: $partial drivers partly annotated" }
  set drivers [llength [get_nets *]]
  puts "parasitics: $unannotated of $drivers nets without parasitics, $loaded of them with loads ([join $examples {, }])"
  if {$loaded > 0.01 * $drivers} { fail "$loaded nets with loads have no parasitics in $spef_file" }
}

# ACTIVITY
if {[catch {read_saif -scope $scope $saif_file} error]} { stop "reading $saif_file stopped: $error" }
sta::redirect_string_begin
report_activity_annotation
set report [sta::redirect_string_end]
set counts {}
foreach line [split [string trim $report] "\n"] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} { stop "cannot parse the activity report line: $line" }
  dict set counts $origin $count
}
if {![dict exists $counts saif]} { stop "no pin took its activity from $saif_file" }
set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
puts "activity: [dict get $counts saif] pins from the SAIF, $unannotated without activity"
if {$unannotated} {
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set pins [lrange [split [string trim [sta::redirect_string_end]] "\n"] 0 12]
  fail "$unannotated pins have no activity in $saif_file:\n[join $pins \n]"
}

# POWER
set macros {}
foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
  dict incr macros [get_property $inst ref_name]
}
sta::redirect_string_begin
report_power -digits 6 -format json
set json [sta::redirect_string_end]
foreach group {Total Macro} {
  set pattern [format {"%s":\s*\{[^\}]*"total":\s*([0-9.eE+-]+)} $group]
  if {![regexp $pattern $json -> value]} { stop "report_power has no $group total" }
  set power($group) $value
}
puts "POWER total $power(Total) macro $power(Macro) macros $macros"

verdict
