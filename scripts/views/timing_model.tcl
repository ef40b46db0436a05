# The Liberty timing model of the block at one corner and mode, from the
# extracted layout, in a session of its own: with several corners loaded the
# fast model took the slow clock-to-output (signoff help closing, asap7).
set check_name timing_model
source [file join [file dirname [info script]] common.tcl]

set corner [need VIEWS_CORNER]
set mode [need VIEWS_MODE]
set spef [need_file VIEWS_SPEF]
set lib [need VIEWS_LIB]

::views::read_libraries $corner
read_db [need_file VIEWS_DB]
::views::layer_rc
::views::read_parasitics $spef
# Without set_driving_cell: write_timing_model counts the clock port's driver
# into every arc (signoff help closing, asap7). Port loads, derates and clock
# uncertainty don't reach the model (written with and without each, the models
# were the same), so the top applies its own.
::views::read_mode $mode -without_drivers
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_sdc -no_timestamp [need VIEWS_MODEL_SDC]

# For the log: the block's own slack in this session, to set beside sign-off's.
puts "views: $mode $corner worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (ports without drivers)"

set block [ord::get_db_block]
write_timing_model -library_name [file rootname [file tail $lib]] -cell_name [$block getName] $lib

# The model writes the supply ports as signal inputs. They become pg_pins, at the
# corner's voltage (the libraries' nom_voltage) and 0.
set channel [open $lib]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} { stop "$lib gives no nom_voltage" }
set maps {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pin "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $use];\n    }\n"
  if {[set at [string first $pin $text]] < 0} { stop "$lib has no pin $name as write_timing_model writes it" }
  set text [string replace $text $at [expr {$at + [string length $pin] - 1}] $pg_pin]
  lappend maps "  voltage_map ($name, [expr {$use eq "POWER" ? $voltage : 0}]);"
}
regsub {\n  nom_voltage[^\n]*\n} $text "&[join $maps \n]\n" text
set note "[$block getName] at $corner in mode $mode, from the extracted layout [need VIEWS_LAYOUT_NAME];\
  clock tree propagated; no derate, no clock uncertainty, no input driver"
if {![regsub {\n  comment\s*:\s*"";} $text "\n  comment : \"$note\";" text]} { stop "$lib has no comment to fill" }
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
verdict
