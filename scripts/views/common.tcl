# Shared by the sessions of make views (scripts/views.mk): reading a corner, the
# layout's parasitics and a mode's constraints, and the specification's port
# timing, against which the SDC views are written and checked.
source [file join [file dirname [info script]] .. physical_common.tcl]

namespace eval ::views {}

proc ::views::out {name} { return [file join [need VIEWS_OUT] $name] }

# Runs a script at global level and returns the warnings that the timer gave meanwhile.
proc ::views::warnings_of {script} {
  set ::views::warned {}
  rename ::sta::sta_warn ::views::sta_warn_original
  proc ::sta::sta_warn {id message} {
    lappend ::views::warned "STA-$id $message"
    ::views::sta_warn_original $id $message
  }
  set status [catch {uplevel #0 $script} error options]
  rename ::sta::sta_warn {}
  rename ::views::sta_warn_original ::sta::sta_warn
  if {$status} { return -options $options $error }
  return $::views::warned
}

# CORNERS
# Sign-off's corners SS, TT and FF are the platform's WC, TC and BC sets. The
# fakeram macros have only a typical view, which stands in at every corner, as
# flow/config.mk has it. Where sign-off keeps its own copy of a library (under
# its folder's liberty/, the kit's sequential cells with the clock gates' CLK to
# GCLK arc made unconditional, so that a gate whose SE is held at 1 in mode shift
# passes the clock), that copy is read, so that the views are timed as sign-off
# timed the layout. With a corner name given, the libraries go to that corner of
# a session with several.
proc ::views::read_libraries {corner {scene ""}} {
  set sets {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  if {![dict exists $sets $corner]} { stop "corner $corner is not SS, TT or FF" }
  # Timing groups from output ports in the kit's libraries (STA-1212)
  if {[info commands suppress_message] ne ""} { suppress_message STA 1212 } else { suppress_msg 1212 }
  set copies 0
  foreach lib [concat [need [dict get $sets $corner]] [need ADDITIONAL_LIBS]] {
    set copy [file join [need VIEWS_SIGNOFF] liberty [string trimleft $lib /]]
    if {[file readable $copy]} { set lib $copy; incr copies }
    if {![file readable $lib]} { stop "cannot read $lib" }
    if {$scene eq ""} { read_liberty $lib } else { read_liberty -corner $scene $lib }
  }
  puts "views: $corner: $copies libraries in sign-off's copies"
}

# The platform leaves M8 and M9 without resistance; flow/layer_rc.tcl gives them
# the extraction rules' values, as the flow does.
proc ::views::layer_rc {} { source [need_file VIEWS_LAYER_RC] }

# Sign-off's SPEF of the layout. Any warning (a net or pin of another layout)
# fails the view.
proc ::views::read_parasitics {spef {scene ""}} {
  if {![file readable $spef]} { stop "cannot read the parasitics $spef" }
  set arguments [expr {$scene eq "" ? {} : [list -corner $scene]}]
  if {[catch {::views::warnings_of [list read_spef {*}$arguments $spef]} warned]} {
    stop "reading $spef stopped: $warned"
  }
  foreach warning $warned { fail "$spef: $warning" }
}

# CONSTRAINTS
# The mode's SDC as sign-off reads it: from constraints/, scan_en held by the
# mode's case analysis (not left free as in the flow), and the port budgets
# against the built tree (::clock_tree_built). With -without_drivers the
# set_driving_cell lines are left out, since write_timing_model would count the
# clock port's driver into every arc of the model.
proc ::views::read_mode {mode args} {
  set sdc [file join [need VIEWS_CONSTRAINTS] $mode.sdc]
  if {![file readable $sdc]} { stop "cannot read $sdc" }
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  set ::clock_tree_built 1
  set ::views::dropped 0
  if {"-without_drivers" in $args} {
    rename ::set_driving_cell ::views::set_driving_cell_original
    proc ::set_driving_cell {args} { incr ::views::dropped }
  }
  set status [catch {::views::warnings_of [list source $sdc]} warned]
  if {"-without_drivers" in $args} {
    rename ::set_driving_cell {}
    rename ::views::set_driving_cell_original ::set_driving_cell
    puts "views: $::views::dropped set_driving_cell left out of $sdc"
  }
  if {$status} { stop "reading $sdc stopped: $warned" }
  foreach warning $warned { fail "$sdc: $warning" }
}

# SPECIFICATION
# doc/plan.rst, Port timing: the external delay of each interface against its
# clock (the minimum is 0 at every port), a BUFx4_ASAP7_75t_R at every input and
# the load at every output. The scan ports carry half a period of their chain's
# clock (constraints/common.sdc), and the resets a delay of 0 with a bound of one
# period (func.sdc, shift.sdc). The first pattern that matches a port binds.
set ::views::driver {BUFx4_ASAP7_75t_R Y}
set ::views::loads {axi_* 4 pose_* 4 pix_* 2 apb_* 4 scan_* 6}
set ::views::budgets {
  axi_* {clk 470}
  pose_* {clk 380}
  pix_* {clk 330}
  apb_* {pclk 4000}
  {scan_in\[3\]} {pclk half}
  {scan_out\[3\]} {pclk half}
  scan_in* {clk half}
  scan_out* {clk half}
  scan_en {clk half}
  rst_n {clk 0}
  preset_n {pclk 0}
}
# Ports without a delay: the clocks, and scan_mode, held by case analysis in both modes.
set ::views::unbudgeted {clk pclk scan_mode}

proc ::views::first_match {table name} {
  dict for {pattern value} $table { if {[string match $pattern $name]} { return $value } }
  return ""
}

# The specification's loads, set over the mode's own, which give the same values.
proc ::views::apply_loads {} {
  set changed {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set load [::views::first_match $::views::loads $name]
    if {$load eq ""} { fail "the specification gives $name no load"; continue }
    set_load -pin_load $load $port
    lappend changed $name
  }
  return $changed
}

# The block's ports by name, from the ports list that physical.tcl writes:
# {name {direction use layer xmin ymin xmax ymax edge} ...}, one entry a shape.
proc ::views::ports {} {
  set file [need_file VIEWS_PORTS]
  set channel [open $file]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line \t]
    dict lappend ports [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {![dict size $ports]} { stop "$file lists no port" }
  return $ports
}
