set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc stop {message} {
  puts "FAIL: $message"
  puts "$::check_name: cannot run"
  exit 1
}

proc verdict {} {
  if {[llength $::failures]} {
    puts "$::check_name: [llength $::failures] failures"
    exit 1
  }
  puts "$::check_name: pass"
  exit 0
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set file [need $name]
  if {![file readable $file]} { stop "cannot read $file ($name)" }
  return $file
}

# CORNERS
# SS, TT and FF are the platform's WC, TC and BC sets. The fakeram macros have
# one typical view, which stands in at every corner.
proc read_corner {corner} {
  set sets {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  if {![dict exists $sets $corner]} { stop "corner $corner is not SS, TT or FF" }
  suppress_message STA 1212
  foreach lib [concat [need [dict get $sets $corner]] [need ADDITIONAL_LIBS]] {
    if {![file readable $lib]} { stop "cannot read $lib" }
    read_liberty $lib
  }
}

# CONSTRAINTS
# Every warning while the SDC is read counts, so that a name matching nothing
# fails. scan_en is held by the mode's own case analysis, not left free as in the
# flow.
proc read_constraints {sdc_file} {
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_original
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_original $id $message
  }
  set status [catch {read_sdc $sdc_file} error]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_original ::sta::sta_warn
  if {$status} { stop "reading $sdc_file stopped: $error" }
  foreach warning $::sdc_warnings { fail "$sdc_file: $warning" }
}

# PARASITICS
# The word "placement" stands for estimated wires, for use before routing.
proc read_parasitics {spef_file} {
  if {$spef_file eq "placement"} {
    source [need_file LAYER_PARASITICS_FILE]
    estimate_parasitics -placement
    puts "NOTE: parasitics estimated from placement, no SPEF read"
    return
  }
  if {![file readable $spef_file]} { stop "cannot read the parasitics $spef_file" }
  if {[catch {read_spef $spef_file} error]} { stop "reading $spef_file stopped: $error" }
}
