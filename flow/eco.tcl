source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_script [file normalize [info script]]

proc eco_step {name script} {
  set start [clock seconds]
  uplevel 1 $script
  set seconds [expr {[clock seconds] - $start}]
  lappend ::eco_times [list $name $seconds]
  puts [format "ECO step %s took %d s" $name $seconds]
}

proc eco_is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Instance name to location, orientation, master and the nets on its signal pins,
# fill left out.
proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_filler $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend nets ""
      } elseif {[$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName] $nets]
  }
  return $state
}

proc eco_figures {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_filler $inst]} { incr cells }
  }
  return [dict create \
    setup [sta::worst_slack_cmd max] \
    tns [sta::total_negative_slack_cmd max] \
    hold [sta::worst_slack_cmd min] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count] \
    cells $cells]
}

proc eco_count_violations {report} {
  if {![file readable $report]} { error "no router report $report" }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc eco_table {columns} {
  set rows {
    setup "setup WNS (ps)" ps
    tns "setup TNS (ps)" ps
    hold "hold WNS (ps)" ps
    slew "slew violators" count
    cap "cap violators" count
    cells "cells" count
  }
  set header [format "%-16s" ""]
  foreach {title figures} $columns { append header [format " %14s" $title] }
  puts $header
  foreach {key label kind} $rows {
    set line [format "%-16s" $label]
    foreach {title figures} $columns {
      set value [dict get $figures $key]
      if {$kind eq "ps"} {
        append line [format " %14.1f" [expr {$value * 1e12}]]
      } else {
        append line [format " %14d" $value]
      }
    }
    puts $line
  }
}

proc eco_report {columns} {
  puts "ECO RESULT"
  eco_table $columns
  puts "cells added $::added, resized $::resized, removed $::removed\
    (dead clock buffers $::dead_buffers), fill removed $::fill_before"
  foreach item $::eco_times { puts [format "step %-20s %6d s" {*}$item] }
}

set ::eco_times {}

# The outline, site, pin shapes and obstructions of a master, to compare flavours
# of a cell. The flavours differ in their implant layers (RVTN, LVTN, SLVTN and the
# P layers), drawn as obstructions: those count by shape under one name, IMPLANT.
proc eco_master_layout {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      set name ""
    } elseif {[$layer getType] eq "IMPLANT"} {
      set name IMPLANT
    } else {
      set name [$layer getName]
    }
    lappend obstructions [list $name \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [lsort -index 0 $pins] [lsort $obstructions]]
}

# Every signal net's wire, as the number of entries in its encoding (0 for no wire).
proc eco_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]
  }
  return $wires
}

# ECO_MODE=vt: setup repair by threshold-voltage swaps alone, with the extracted
# parasitics. The resizer picks the swaps, but its swaps destroy the wires of the
# nets on the swapped cells (seen on gcd: 119 of 476 routed nets lost their wires),
# so this session only records them (ECO_OBJECTS/vt_swaps.tcl) and a second
# session of this script (ECO_VT_SWAPS) applies them to the input database with
# dbInst swapMaster, which keeps every wire. The first session stops if any cell
# was added, removed, moved or reconnected, or took a master whose layout differs
# from its old one; the second stops if any net's wire changed.
proc eco_vt_swap {} {
  global cells_before block before
  if {[info exists ::env(ECO_VT_SWAPS)] && $::env(ECO_VT_SWAPS) ne ""} { eco_vt_apply }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
  # The global router follows every master swap through a database callback,
  # which crashed in addDirtyNet (signal 11) unless the router was started first.
  # Its incremental route never ends here: no net is routed again.
  global_route -start_incremental
  eco_step repair_setup_vt {
    repair_timing_helper -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_last_gasp {*}[env_var_or_empty ECO_SETUP_ARGS]
  }
  set cells_after [eco_snapshot]
  set swaps {}
  set layouts [dict create]
  set faults {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} { lappend faults "$name added"; continue }
    set old [dict get $cells_before $name]
    if {$old eq $state} continue
    lassign $old old_location old_orient old_master old_nets
    lassign $state location orient master nets
    if {$old_location ne $location || $old_orient ne $orient} { lappend faults "$name moved" }
    if {$old_nets ne $nets} { lappend faults "$name connected anew" }
    if {$old_master ne $master} {
      lappend swaps [list $name $master]
      foreach m [list $old_master $master] {
        if {![dict exists $layouts $m]} {
          dict set layouts $m [eco_master_layout [[ord::get_db] findMaster $m]]
        }
      }
      if {[dict get $layouts $old_master] ne [dict get $layouts $master]} {
        lappend faults "$name: $old_master and $master differ in layout"
      }
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { lappend faults "$name removed" }
  }
  if {[llength $faults]} {
    error "threshold-voltage ECO changed more than flavours ([llength $faults]): [lrange $faults 0 9]"
  }
  puts "ECO: the resizer chose [llength $swaps] threshold-voltage swaps"
  if {$::repair_only} { exit }

  set swap_file $::env(OBJECTS_DIR)/vt_swaps.tcl
  set stream [open $swap_file w]
  puts $stream "# Threshold-voltage swaps chosen by flow/eco.tcl (generated): instance, new master"
  puts $stream [list set ::vt_swaps $swaps]
  close $stream
  eco_step apply {
    exec env ECO_VT_SWAPS=$swap_file openroad -no_init -no_splash -exit \
      -threads [ord::thread_count] $::eco_script >@ stdout 2>@ stderr
  }
  foreach item $::eco_times { puts [format "step %-20s %6d s" {*}$item] }
  exit
}

# The second session: the swaps on the untouched input database.
proc eco_vt_apply {} {
  global before
  source $::env(ECO_VT_SWAPS)
  set wires_before [eco_wires]
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach swap $::vt_swaps {
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "swap $swap names no cell or master" }
    if {![$inst swapMaster $master]} { error "swapMaster failed on $name to $master_name" }
  }
  set wires_after [eco_wires]
  set changed {}
  dict for {net length} $wires_before {
    if {![dict exists $wires_after $net] || [dict get $wires_after $net] != $length} { lappend changed $net }
  }
  if {[dict size $wires_after] != [dict size $wires_before] || [llength $changed]} {
    error "threshold-voltage swaps changed the wires of [llength $changed] nets: [lrange $changed 0 9]"
  }
  set swapped [llength $::vt_swaps]
  set figures [eco_figures]
  # The fill stays: no wire or cell moved. The database goes to the fill stage of
  # the new variant, and the final report extracts it again.
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
  puts "ECO RESULT"
  eco_table [list before $before swapped $figures]
  puts "cells swapped $swapped, none added, removed or moved; wires of\
    [dict size $wires_after] nets unchanged"
  foreach item $::eco_times { puts [format "step %-20s %6d s" {*}$item] }
  exit
}

# INPUT
foreach name {ECO_DB ECO_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name does not name a readable file"
  }
}
# A route session (ECO_ROUTE_DB, see DETAILED ROUTE below) reads the repaired
# database that the repair session wrote, and starts at the detailed route.
set route_session [env_var_exists_and_non_empty ECO_ROUTE_DB]
set eco_input_db [expr {$route_session ? $::env(ECO_ROUTE_DB) : $::env(ECO_DB)}]
eco_step load {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::eco_input_db
  read_sdc $::env(ECO_SDC)
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
if {$route_session} {
  source $::env(PROJECT_DIR)/flow/eco_route.tcl
  exit
}
if {![design_is_routed]} { error "[file tail $::env(ECO_DB)] has unrouted nets" }
foreach stale [glob -nocomplain $::env(OBJECTS_DIR)/eco_route_*.odb $::env(OBJECTS_DIR)/eco_state.tcl] {
  file delete $stale
}

# The router's count on the input is the bar for the incremental route, and the
# routed result is extracted with the flow's rules.
set repair_only [expr {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY) == 1}]
# ECO_MODE full repairs with every move and routes the change again; vt changes
# only the threshold voltage of cells on failing setup paths. The kit's flavours
# of a cell share their layout apart from the implant, so a swap leaves every
# wire in place and needs no new route, only a new GDS. ECO_MODE hold is a second
# round of the full mode on a layout that a full round has routed: its clock nets,
# twins included, are timed on their extracted wires, which the first round could
# only estimate (on r15 the twin on lane 1's interpolator stage-4 clock made its
# launch 30.3 ps earlier at FF than hold repair read, runs/eco-5.rst), and its
# change is small enough to route alone.
set mode full
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} { set mode $::env(ECO_MODE) }
if {$mode ni {full vt hold}} { error "ECO_MODE is $mode, not full, hold or vt" }
if {!$repair_only && $mode ne "vt"} {
  set violations_before [eco_count_violations $::env(ECO_DRC_REPORT)]
  if {![env_var_exists_and_non_empty RCX_RULES]} { error "the platform has no extraction rules" }
}

# PARASITICS
# Sign-off writes one SPEF a corner (SS, TT, FF). A flow corner without one gets the
# flow's own extraction, as in the final report.
set spef_names {slow SS typical TT fast FF}
set missing {}
foreach corner $::env(CORNERS) {
  set spef ""
  if {[info exists ::env(ECO_SPEF_DIR)] && [dict exists $spef_names $corner]} {
    set spef [file join $::env(ECO_SPEF_DIR) [dict get $spef_names $corner].spef]
  }
  if {$spef ne "" && [file readable $spef]} {
    eco_step "read_spef $corner" { read_spef -corner $corner $spef }
  } else {
    lappend missing $corner
  }
}
# The extraction runs in a session of its own. Run in this one, it left wires that
# the detailed router later took for broken nets (checkConnectivity) and crashed on.
if {[llength $missing]} {
  if {![env_var_exists_and_non_empty RCX_RULES]} {
    error "no SPEF for corners $missing and no extraction rules"
  }
  set extracted $::env(OBJECTS_DIR)/eco_input.spef
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $::env(ECO_DB)"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $extracted"
  close $stream
  file delete -force $extracted
  eco_step extract {
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script >@ stdout 2>@ stderr
  }
  foreach corner $missing {
    read_spef -corner $corner $extracted
  }
}

# Nearly every driver must have parasitics. On r10 the 2,091 without them are the
# dead clock buffers and the tree builder's dummy loads, 1.5% of the nets.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation count in: $annotation"
}
set nets [llength [$block getNets]]
puts "ECO: $unannotated drivers without parasitics, $nets nets"
if {$unannotated > 0.05 * $nets} { error "parasitics missing on $unannotated drivers of $nets nets" }

# Nets that repair changes are estimated from placement, the others keep their
# extracted parasitics. Without a source the resizer times new nets without wires
# (EST-0027). A threshold-voltage swap makes no new net, so in that mode every net
# keeps its extracted parasitics.
if {$mode ne "vt"} { est::set_parasitics_src placement }

# BEFORE
eco_step before {
  set before [eco_figures]
  set cells_before [eco_snapshot]
}
report_worst_slack -max
report_worst_slack -min
report_tns

if {$mode eq "vt"} { eco_vt_swap }

# INCREMENTAL GLOBAL ROUTE
# The global router starts from the routed database's guides and follows every
# change from here; at the end it routes only the nets that changed, so every
# other net keeps its guides and its detailed wires. On r15's layout starting it
# took 9 s and its end 4 s for 506 new cells (runs/eco-5.rst). Setup repair under
# it stopped with GRT-0703 on the release layout (runs/eco-3.rst), so repair here
# is design, hold, clock-pin and load slew; setup repair stays with the
# threshold-voltage ECO ahead of this one.
source $::env(PROJECT_DIR)/flow/grt_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
eco_step start_incremental { global_route -start_incremental }

# FILL
set fill_before 0
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst]} { incr fill_before }
}
remove_fillers

# DEAD CLOCK BUFFERS
# A buffer on a clock net whose output net has no load is removed, and then the
# buffer ahead of it if that is left without load (the balance chains). The tree
# builder's dummy loads, whose output is on no net, stay. remove_buffers is given
# names only: with an empty list, or names that match nothing, it removes every
# buffer in the design, the clock tree included. The merged nets lose their
# wires with the other changed nets below.
# Each removal merges two nets, which are then routed again, so the step runs only
# with ECO_DEAD_BUFFERS=1; the sign-off's ECO leaves them (they cost area and
# leakage, not timing).
set dead_buffers 0
if {[info exists ::env(ECO_DEAD_BUFFERS)] && $::env(ECO_DEAD_BUFFERS) == 1} {
  eco_step dead_buffers {
    set buffer_masters [dict create]
    set candidates [$block getInsts]
    while {[llength $candidates]} {
      set dead {}
      set drivers {}
      foreach inst $candidates {
        set master [[$inst getMaster] getName]
        if {![dict exists $buffer_masters $master]} {
          set cell [lindex [get_lib_cells -quiet */$master] 0]
          dict set buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
        }
        if {![dict get $buffer_masters $master]} continue
        set input NULL
        set output NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { set input [$iterm getNet] }
          if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} continue
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        lappend dead [$inst getName]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL"} { lappend drivers [[$driver getInst] getName] }
      }
      if {![llength $dead]} break
      set found [get_cells -quiet $dead]
      if {[llength $found] != [llength $dead]} {
        error "dead buffers [llength $dead], of which [llength $found] found by name"
      }
      puts "ECO: removing [llength $dead] clock buffers without load, such as [lrange $dead 0 4]"
      remove_buffers {*}$dead
      incr dead_buffers [llength $dead]

      # Only the buffers that drove the removed ones can have lost their last load.
      set candidates {}
      foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend candidates $inst }
      }
    }
  }
}

# CLOCK-PIN SLEW
source $::env(PROJECT_DIR)/flow/eco_clock.tcl
set ::eco_twins 0
set clock_slew_bar [expr {[env_var_or_empty ECO_CLOCK_SLEW_BAR] eq "" ? 55 : $::env(ECO_CLOCK_SLEW_BAR)}]
eco_step clock_slew { eco_clock_slew $clock_slew_bar }

# LOAD SLEW
source $::env(PROJECT_DIR)/flow/eco_load_slew.tcl
set load_slew_margin [expr {[env_var_or_empty ECO_LOAD_SLEW_MARGIN] eq "" ? 20 : $::env(ECO_LOAD_SLEW_MARGIN)}]
eco_step load_slew { eco_load_slew $load_slew_margin }

# REPAIR
# Slew and capacitance, then hold to the ECO's own margin (ECO_HOLD_MARGIN, ps),
# which may differ from the flow's. Setup repair runs only with ECO_SETUP=1.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} { set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN) }
eco_step repair_design { repair_design_helper }
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) == 1} {
  eco_step repair_setup { repair_timing_helper -setup {*}[env_var_or_empty ECO_SETUP_ARGS] }
}
eco_step repair_hold { repair_timing_helper -hold }
set repaired [eco_figures]
puts "ECO: figures after repair, ahead of legalization"
eco_table [list before $before repaired $repaired]

# LEGALIZATION
# Cells that repair left as they were are locked, so that only new and resized
# cells move. Each keeps its own status afterwards (taps are LOCKED already).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] old_location old_orient old_master
  if {$old_master ne [[$inst getMaster] getName] || $old_location ne [$inst getLocation]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
eco_step detailed_placement {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}
foreach inst $locked { $inst setPlacementStatus PLACED }
eco_step check_placement { check_placement -verbose }
# New cells get their supply pins here, ahead of the route
global_connect

# CHANGES
# Every net on a cell that is new, removed, resized, moved or connected anew loses
# its detailed wires, so that the router draws it again from the new guides.
eco_step snapshot { set cells_after [eco_snapshot] }
set added 0
set resized 0
set removed 0
set touched [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} {
    set old [dict get $cells_before $name]
    if {$old eq $state} continue
    if {[lindex $old 2] ne [lindex $state 2]} { incr resized }
    foreach net [lindex $old 3] { dict set touched $net 1 }
  } else {
    incr added
  }
  foreach net [lindex $state 3] { dict set touched $net 1 }
}
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name]} continue
  incr removed
  foreach net [lindex $state 3] { dict set touched $net 1 }
}
set rewired 0
foreach name [dict keys $touched] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
puts "ECO: $added cells added, $resized resized, $removed removed, $rewired nets to route again"
# The repaired database ahead of routing, for a route of its own
write_db $::env(OBJECTS_DIR)/eco_patched.odb
if {$repair_only} {
  puts "ECO: ECO_REPAIR_ONLY=1, stopping ahead of the incremental route"
  eco_report [list before $before repaired $repaired]
  exit
}

# GLOBAL ROUTE
# The incremental route gives the changed nets their guides; the others keep theirs.
eco_step end_incremental {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# DETAILED ROUTE
# The route runs in sessions of its own (flow/eco_route.tcl), each started by make
# eco on the database written here: a session that holds the resizer's and the
# global router's state beside the detailed router would add its memory to the
# router's peak (36.2 GB for the whole layout on r15, runs/eco-5.rst), and a route
# that stops on a pin without access point is begun again in a fresh session.
# ECO_ROUTE=changed routes the change alone, with the flow's schedule in its ECO
# form: a first step in the router's incremental rip-up mode, which keeps the wires
# of unchanged nets, then steps that rip up only around violations, all in workers
# of the full size (route_schedule.tcl; runs/eco-4.rst). ECO_ROUTE=all takes the
# wires of every signal net away, and the router draws the whole layout again on
# the kept global-route guides, in the flow's own schedule, as the route stage did.
# The default is all in the full mode, whose change reaches across the die, and
# changed in the hold mode, which repairs what a full round leaves.
set route_scope [expr {$mode eq "hold" ? "changed" : "all"}]
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} { set route_scope $::env(ECO_ROUTE) }
if {$route_scope ni {all changed}} { error "ECO_ROUTE is $route_scope, not all or changed" }
if {$route_scope eq "all"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts "ECO: wires of $unrouted more nets removed, every signal net to be routed again"
}
write_db $::env(OBJECTS_DIR)/eco_route_0.odb
set stream [open $::env(OBJECTS_DIR)/eco_state.tcl w]
puts $stream "# The repair session's figures for the route sessions (flow/eco.tcl, generated)"
puts $stream [list set ::eco_state [dict create before $before repaired $repaired \
  violations_before $violations_before added $added resized $resized removed $removed \
  dead_buffers $dead_buffers fill_before $fill_before eco_times $::eco_times \
  route_scope $route_scope mode $mode]]
close $stream
puts "ECO: repaired database written for the route (scope $route_scope)"
eco_report [list before $before repaired $repaired]
