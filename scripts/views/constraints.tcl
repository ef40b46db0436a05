# The SDC view of one mode, as integration applies it: the mode's constraints
# with the specification's drivers and loads, the port budgets against the mean
# clock arrival resolved to a register clock pin, clocks propagated, in ps and fF.
# Every sign-off corner is loaded, so that the reference pin is the register
# nearest the mean arrival at every corner (/opt/signoff/sdc.tcl).
set check_name constraints
source [file join [file dirname [info script]] common.tcl]

set mode [need VIEWS_MODE]
set corners [need VIEWS_CORNERS]
set sdc [need VIEWS_SDC]

define_corners {*}$corners
foreach corner $corners { ::views::read_libraries $corner $corner }
read_db [need_file VIEWS_DB]
::views::layer_rc
foreach corner $corners {
  ::views::read_parasitics [need_file VIEWS_SPEF_$corner] $corner
}
::views::read_mode $mode
set loads [::views::apply_loads]
set_propagated_clock [all_clocks]

# The mean arrival of each clock at its registers, and the reference pin's
# distance from it, at each corner.
set notes {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen [lsearch -inline -glob [array names ::clock_arrival::chosen] "$name,*"]
  if {$chosen eq ""} { fail "no port budget of $mode counts from $name"; continue }
  set pin $::clock_arrival::chosen($chosen)
  set label [get_full_name $pin]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set words {}
  foreach corner $corners {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set here [sta::time_sta_ui [dict get $rising $name $corner]]
    lappend words [format "%s %.1f (%+.1f)" $corner $mean [expr {$here - $mean}]]
  }
  lappend notes "# $name: [dict size $pins] registers; mean arrival in ps, and the reference pin's"
  lappend notes "#   difference: [join $words {, }]"
  lappend notes "#   reference pin $label"
}

set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 6 $sdc.written
set channel [open $sdc.written]
set body [read $channel]
close $channel
file delete $sdc.written
# Each corner's copy of a fakeram library carries the macro derate: keep one line of each.
set kept {}
set seen {}
foreach line [split $body \n] {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set body [join $kept \n]

set header [list \
  "# bulbul_atw, mode $mode: the constraints under which the block was signed off" \
  "# (constraints/$mode.sdc), as integration applies them to the block alone." \
  "# Layout: [need VIEWS_LAYOUT_NAME] ([need VIEWS_DB])." \
  "# Units are ps and fF, those of the kit's Liberty. Timed with the libraries" \
  "# that sign-off reads (its copies of the kit's clock-gate cells)." \
  "# Port budgets count from the mean clock arrival at the port registers" \
  "# (doc/plan.rst, Port timing), resolved here to the register clock pin nearest" \
  "# that mean at every sign-off corner ([join $corners {, }]). With another layout" \
  "# the pin changes: write the view again." \
  {*}$notes \
  "# Drivers and loads are the specification's: BUFx4_ASAP7_75t_R at every input," \
  "# [join [lmap {pattern load} $::views::loads {string cat "$pattern $load fF"}] {, }] at the outputs." \
  "set_units -time ps -capacitance fF"]
set channel [open $sdc w]
puts $channel [join $header \n]
puts -nonewline $channel $body
close $channel
puts "views: $sdc written, [llength $loads] output loads set"
verdict
