# Reads a netlist view in sta against the slow corner's libraries and holds it to
# the layout: its ports, with power pins or without, and its instance count. With
# VIEWS_CHECK_SDC, reads that SDC view against the netlist: any warning (a name
# that matches nothing) fails, check_setup must be clean, and the written port
# budgets, drivers and loads must be the specification's.
set check_name check_netlist
source [file join [file dirname [info script]] common.tcl]

set top [need VIEWS_TOP]
set netlist [need_file VIEWS_NETLIST]
set with_supplies [need VIEWS_WITH_SUPPLIES]
set ports [::views::ports]
set figures [dict create {*}[exec cat [need_file VIEWS_FIGURES]]]

::views::read_libraries SS
if {[catch {::views::warnings_of [list read_verilog $netlist]} warned]} { stop "$netlist does not read: $warned" }
foreach warning $warned { fail "$netlist: $warning" }
if {[catch {::views::warnings_of [list link_design $top]} warned]} { stop "$netlist does not link: $warned" }
foreach warning $warned { fail "$netlist: $warning" }

set expected {}
dict for {name shapes} $ports {
  lassign [lindex $shapes 0] direction use
  if {$use in {POWER GROUND} && !$with_supplies} continue
  dict set expected $name [dict get {INPUT input OUTPUT output INOUT bidirect} $direction]
}
set found {}
foreach port [get_ports *] { dict set found [get_full_name $port] [sta::port_direction $port] }
dict for {name direction} $expected {
  if {![dict exists $found $name]} { fail "$netlist has no port $name"; continue }
  if {[dict get $found $name] ne $direction} { fail "$netlist: $name is [dict get $found $name], in the layout $direction" }
}
dict for {name direction} $found { if {![dict exists $expected $name]} { fail "$netlist: $name is no port of the layout" } }
set instances [llength [get_cells -hierarchical *]]
if {$instances != [dict get $figures instances]} { fail "$netlist has $instances instances, the layout [dict get $figures instances] with a signal pin" }
puts "views: $netlist: [dict size $found] ports, $instances instances"

if {![info exists ::env(VIEWS_CHECK_SDC)] || $::env(VIEWS_CHECK_SDC) eq ""} { verdict }

# SDC
set sdc [need_file VIEWS_CHECK_SDC]
if {[catch {::views::warnings_of [list read_sdc $sdc]} warned]} { stop "$sdc does not read against $netlist: $warned" }
foreach warning $warned { fail "$sdc: $warning" }
sta::redirect_string_begin
set status [catch {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks} error]
set report [string trim [sta::redirect_string_end]]
if {$status} { fail "check_setup stopped: $error" }
if {$report ne ""} { fail "check_setup on $sdc: [string range $report 0 2000]" }

# The written constraints, line by line: {port {clock min max}} of each delay,
# the driver of each input and the load of each output.
set channel [open $sdc]
set lines [split [string map [list "\\\n" { }] [read $channel]] \n]
close $channel
set periods {}
set delays {}
set drivers {}
set loads {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> clock period]} { dict set periods $clock $period }
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$} $line -> kind value clock rest port]} {
    set sides [expr {[string match "* -min*" $rest] ? {min} : [string match "* -max*" $rest] ? {max} : {min max}}]
    foreach side $sides { dict set delays $port $side [list $clock $value [string match "*-reference_pin*" $rest]] }
  }
  if {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}.* \[get_ports \{(\S+)\}\]$} $line -> cell pin port]} { dict set drivers $port [list $cell $pin] }
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} { dict set loads $port $load }
}
dict for {name direction} $expected {
  if {$direction eq "input"} {
    if {[dict exists $drivers $name] ? [dict get $drivers $name] ne $::views::driver : 1} {
      fail "$sdc: $name is driven by [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : "nothing"}], the specification's driver is $::views::driver"
    }
  } else {
    set load [::views::first_match $::views::loads $name]
    if {![dict exists $loads $name] || $load eq "" || [dict get $loads $name] != $load} {
      fail "$sdc: $name has a load of [expr {[dict exists $loads $name] ? [dict get $loads $name] : "none"}], the specification's is $load"
    }
  }
  if {$name in $::views::unbudgeted} {
    if {[dict exists $delays $name]} { fail "$sdc: $name has a port delay" }
    continue
  }
  set budget [::views::first_match $::views::budgets $name]
  if {$budget eq ""} { fail "the specification gives $name no budget"; continue }
  lassign $budget clock max
  if {$max eq "half"} { set max [expr {[dict get $periods $clock] / 2}] }
  foreach side {min max} want [list 0 $max] {
    if {![dict exists $delays $name $side]} { fail "$sdc: $name has no $side delay"; continue }
    lassign [dict get $delays $name $side] on value referenced
    if {$on ne $clock || abs($value - $want) > 1e-3} { fail "$sdc: $name's $side delay is $value on $on, the specification's $want on $clock" }
    if {$want != 0 && !$referenced} { fail "$sdc: $name's $side delay does not count from the mean clock arrival" }
  }
}
puts "views: $sdc: [dict size $delays] ports with delays, [dict size $drivers] drivers, [dict size $loads] loads, checked against the specification"
verdict
