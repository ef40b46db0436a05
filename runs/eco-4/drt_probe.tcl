# Does the detailed router keep the wires of unchanged nets on a routed database?
# Reads a routed database (PROBE_DB), removes the wires of the first five signal
# nets that have one, and routes again in the form PROBE_MODE:
#   stock    the stock detailed_route command
#   step0/1/3  single-step mode, a first step in rip-up mode 0, 1 or 3, then two
#            steps in mode 0 (the stock schedule's entries 3 and 4)
#   reroute  every signal net's wire removed, then the stock command
# It writes PROBE_OUT/before.def and PROBE_OUT/after.def; net_diff.py compares them.
# Used for runs/eco-4.rst on the ORFS gcd example for ASAP7 (its 5_2_route.odb).
foreach name {PROBE_DB PROBE_MODE PROBE_OUT} {
  if {![info exists ::env($name)]} { error "drt_probe: $name is not set" }
}
set mode $::env(PROBE_MODE)
if {$mode ni {stock step0 step1 step3 reroute}} { error "drt_probe: unknown mode $mode" }
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
file mkdir $::env(PROBE_OUT)
write_def $::env(PROBE_OUT)/before.def
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {$mode eq "reroute" || $removed < 5} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "drt_probe: $mode, wires removed from $removed nets"
set_routing_layers -signal M2-M7
if {$mode in {stock reroute}} {
  detailed_route -verbose 1
} else {
  detailed_route -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 [string index $mode end] 1
  drt::step_dr 7 0 8 8 32 16 0.95 0 0
  drt::step_dr 7 -1 8 8 32 16 0.95 0 0
  puts "drt_probe: [drt::detailed_route_num_drvs] violations"
  drt::step_end
}
write_def $::env(PROBE_OUT)/after.def
