# ECO route session (sourced by flow/eco.tcl when ECO_ROUTE_DB is set)
# make eco starts it on the database that the repair session wrote
# (OBJECTS_DIR/eco_route_0.odb, with the repair's figures in eco_state.tcl), and
# again on each eco_route_N.odb that a session before it wrote and ended with exit
# status 3.
#
# A pin without access point. The detailed router can stop with DRT-1231 on a pin
# of a net that the ECO did not touch: on r15's layout ECO_ROUTE=changed stopped so
# 14 minutes into its first step, on a scan-enable pin whose cell had no changed
# neighbour within 3 um (runs/eco-5.rst), and the sign-off's guide names the cure:
# take the wires of those nets away as well and route again. The router writes
# nothing to the database until its last step, so this session's database is still
# the one it read; the nets named lose their wires, the result is written as the
# next eco_route_N.odb, and the session ends with status 3, so that the next
# attempt begins in a fresh router. After ECO_ROUTE_RETRIES such attempts (default
# 4) the next one routes every signal net again, as ECO_ROUTE=all does; a pin that
# stops that one too ends the ECO with an error.
source $::env(OBJECTS_DIR)/eco_state.tcl
dict with ::eco_state {}
set ::eco_times $eco_times
set ::added $added
set ::resized $resized
set ::removed $removed
set ::dead_buffers $dead_buffers
set ::fill_before $fill_before
if {![string is integer -strict $::env(ECO_ROUTE_ATTEMPT)]} {
  error "ECO_ROUTE_ATTEMPT is $::env(ECO_ROUTE_ATTEMPT), not a number"
}
set attempt $::env(ECO_ROUTE_ATTEMPT)
set retries [expr {[env_var_exists_and_non_empty ECO_ROUTE_RETRIES] ? $::env(ECO_ROUTE_RETRIES) : 4}]
if {$route_scope ni {all changed}} { error "route scope $route_scope in eco_state.tcl" }
puts "ECO route: attempt $attempt on [file tail $::env(ECO_ROUTE_DB)], scope $route_scope"

source $::env(PROJECT_DIR)/flow/route_schedule.tcl
set ::route_schedule::mode [expr {$route_scope eq "changed" ? "eco" : "flow"}]
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete -force $drc_report

# The next attempt's database: the nets on the pins named lose their wires, or,
# once the retries are spent, every signal net does.
proc eco_route_again {pins} {
  global attempt retries route_scope
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "DRT-1231 names $pin, whose cell is not in the database" }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which has no net in the database"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  if {$attempt >= $retries || $route_scope eq "all"} {
    if {$route_scope eq "all"} {
      error "the route of every net stopped on pins without access point: $pins"
    }
    set route_scope all
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "ECO route: $retries attempts stopped on pins without access point;\
      the next routes every signal net ($cleared more lose their wires)"
  } else {
    set cleared 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO route: pins without access point [join $pins {, }];\
      [dict size $nets] nets, $cleared of them lose their wires for the next attempt"
  }
  dict set ::eco_state route_scope $route_scope
  dict set ::eco_state eco_times $::eco_times
  set next [expr {$attempt + 1}]
  write_db [file join [file dirname $::env(ECO_ROUTE_DB)] eco_route_$next.odb]
  set stream [open $::env(OBJECTS_DIR)/eco_state.tcl w]
  puts $stream "# The repair session's figures for the route sessions (flow/eco.tcl, generated)"
  puts $stream [list set ::eco_state $::eco_state]
  close $stream
  exit 3
}

# One detailed_route; on DRT-1231 the next attempt is prepared and this session ends.
proc eco_route_run {name} {
  global route_args drc_report
  utl::teeStringBegin
  set failed [catch {
    eco_step $name {
      detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
        {*}$route_args -verbose 1
    }
  } message options]
  set text [utl::teeStringEnd]
  if {!$failed} return
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  set pins [lsort -unique [lmap {all pin} $pins { set pin }]]
  if {![llength $pins]} { return -options $options $message }
  eco_route_again $pins
}

eco_route_run "detailed_route $attempt"

# Rerouted nets can break the antenna rule again, so the flow's antenna repair
# follows as in the route stage.
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    eco_route_run "detailed_route antenna"
    incr iteration
  }
}
if {![design_is_routed]} { error "the incremental route left unrouted nets" }
set violations_after [eco_count_violations $drc_report]

# FILL
eco_step fill {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

# RESULT
# The new variant gets the fill stage's result. Its final report and GDS then come
# from ORFS (do-6_report, do-gds), and 6_final.sdc is written here because ORFS
# copies it from 5_route.sdc, which this variant does not have. The database is
# written ahead of the extraction below, which stores its RC network in the block.
set failed [expr {$violations_after > $violations_before}]
if {$failed} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
} else {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
}

# AFTER
# The changed layout is extracted with the flow's own rules for every corner.
set extracted $::env(OBJECTS_DIR)/eco_output.spef
define_process_corner -ext_model_index 0 X
eco_step extract_after {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $extracted
  foreach corner $::env(CORNERS) { read_spef -corner $corner $extracted }
}
set after [eco_figures]
report_worst_slack -max
report_worst_slack -min
report_tns

eco_report [list before $before repaired $repaired routed $after]
puts "router violations: $violations_before before, $violations_after after;\
  route attempts [expr {$attempt + 1}], last in scope $route_scope"
if {$failed} {
  error "the router left $violations_after violations, $violations_before before the ECO"
}
