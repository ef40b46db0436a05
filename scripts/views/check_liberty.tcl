# Reads each Liberty view back in sta and holds it to the layout's ports: one
# cell named after the block, every port with the layout's direction (the supply
# ports as pg_pins), clk and pclk as clocks. The slow and the fast view are then
# set side by side: the fast one must be faster in every clock-to-output arc and
# in the clock tree, which a session with several corners loaded had broken
# (signoff help closing, asap7).
set check_name check_liberty
source [file join [file dirname [info script]] common.tcl]

set top [need VIEWS_TOP]
set ports [::views::ports]

proc members {port} {
  if {![$port is_bus]} { return [list $port] }
  set found {}
  set members [$port member_iterator]
  while {[$members has_next]} { lappend found [$members next] }
  $members finish
  return $found
}

# {output {clock ps}} of the rising_edge arcs at the least load, and
# {clock ps} of each clock's max_clock_tree_path, from the file's text.
proc delays {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set outputs {}
  set tree {}
  set starts {}
  foreach {whole label} [regexp -all -inline -indices {\n +(?:pin|pg_pin|bus)\("([^"]+)"\)} $text] {
    lappend starts [lindex $whole 0] [string range $text {*}$label]
  }
  lappend starts [string length $text] {}
  foreach {at name} [lrange $starts 0 end-2] {to -} [lrange $starts 2 end] {
    set block [string range $text $at $to]
    foreach {-> clock value} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("\s*([-0-9.]+)} $block] {
      dict set outputs $name $clock $value
    }
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $block -> value]} {
      dict set tree $name $value
    }
  }
  return [list $outputs $tree]
}

foreach file [need VIEWS_LIBS] {
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty"; continue }
  set library [file rootname [file tail $file]]
  if {[catch {::views::warnings_of [list read_liberty $file]} warned]} { fail "$file does not read: $warned"; continue }
  foreach warning $warned { fail "$file: $warning" }
  set cell [get_lib_cells -quiet $library/$top]
  if {$cell eq ""} { fail "$file has no cell $top in a library $library"; continue }
  set seen {}
  set ports_of_cell [$cell liberty_port_iterator]
  while {[$ports_of_cell has_next]} {
    foreach port [members [$ports_of_cell next]] {
      set name [get_full_name $port]
      dict set seen $name 1
      if {![dict exists $ports $name]} { fail "$file: $name is no port of the layout"; continue }
      lassign [lindex [dict get $ports $name] 0] direction use
      set want [expr {$use in {POWER GROUND} ? "power or ground" : [string tolower $direction]}]
      set have [expr {[$port is_pwr_gnd] ? "power or ground" : [sta::liberty_port_direction $port]}]
      if {$have ne $want} { fail "$file: $name is $have, in the layout $want" }
      set clock [expr {$name in {clk pclk}}]
      if {[get_property $port is_clock] != $clock} { fail "$file: $name is [expr {$clock ? "no clock" : "a clock"}]" }
    }
  }
  $ports_of_cell finish
  dict for {name _} $ports { if {![dict exists $seen $name]} { fail "$file has no port $name" } }
  puts "views: $file: cell $top with [dict size $seen] ports, the layout [dict size $ports]"
}

# SLOW AGAINST FAST
set slow [need VIEWS_SLOW_LIB]
set fast [need VIEWS_FAST_LIB]
if {$slow eq $fast} { puts "views: one corner, nothing to compare"; verdict }
lassign [delays $slow] slow_outputs slow_tree
lassign [delays $fast] fast_outputs fast_tree
foreach clock {clk pclk} {
  if {![dict exists $slow_tree $clock] || ![dict exists $fast_tree $clock]} { fail "no clock tree delay of $clock in both views"; continue }
  set s [dict get $slow_tree $clock]
  set f [dict get $fast_tree $clock]
  puts "views: $clock tree, latest: slow $s ps, fast $f ps"
  if {$f >= $s} { fail "$clock: the fast view's tree ($f ps) is not faster than the slow one's ($s ps)" }
}
set compared 0
set ratios {}
dict for {name clocks} $slow_outputs {
  dict for {clock s} $clocks {
    if {![dict exists $fast_outputs $name $clock]} { fail "$name: an arc from $clock at the slow corner only"; continue }
    set f [dict get $fast_outputs $name $clock]
    incr compared
    lappend ratios [expr {$f / $s}]
    if {$f >= $s} { fail "$name: clock-to-output from $clock is $f ps fast, $s ps slow" }
  }
}
if {!$compared} { fail "no clock-to-output arc to compare" } else {
  set ratios [lsort -real $ratios]
  puts "views: $compared clock-to-output arcs, fast over slow from [format %.2f [lindex $ratios 0]] to [format %.2f [lindex $ratios end]]"
}
verdict
