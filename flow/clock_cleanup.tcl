# DEAD CLOCK BUFFERS
# The balance step moves sink pins off some nets, and the tree builder leaves a few
# buffers whose nets lost every load. Such a buffer is removed with its output
# net, and its driver is looked at again. The tree builder's dummy loads have no
# output net and stay. remove_buffers is not used, since with an empty list it
# strips every buffer, the clock tree too.
set block [ord::get_db_block]
set removed 0
set pending [lmap inst [$block getInsts] { $inst getName }]
while {[llength $pending]} {
  set next {}
  foreach name [lsort -unique $pending] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set driven [$input getNet]
    if {$driven eq "NULL" || [$driven getSigType] ne "CLOCK"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set driver [$driven getFirstOutput]
    if {$driver ne "NULL"} { lappend next [[$driver getInst] getName] }
  }
  set pending $next
}
puts "Clock cleanup: removed $removed buffers that drove no load"
