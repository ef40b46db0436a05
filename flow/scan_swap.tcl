set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAIN
# Walks back from a clock pin through clock gates and buffers to its port.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

# SYNCHRONIZERS
# Synthesis renames the second stage after the wrapper's output, so it is found
# from the first stage, through any inverters or buffers between them.
set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  if {![regexp {(^|\.)stage1(\[\d+\])?\$} [$inst getName]]} continue
  dict set synchronizer [$inst getName] 1
  set second 0
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      set cell [[$next getMaster] getName]
      if {[regexp {^(INV|BUF|HB)} $cell]} {
        lappend nets [[$next findITerm Y] getNet]
      } elseif {[regexp {^DFF} $cell] && [[$load getMTerm] getName] eq "D"} {
        dict set synchronizer [$next getName] 1
        incr second
      }
    }
  }
  if {$second != 1} {
    utl::error FLW 13 "[$inst getName] feeds $second flops, not one second stage"
  }
}

# SWAP
# Every other DFFHQN becomes the SDFH of the same drive and Vt, keeping its name
# and nets. Until the chains are stitched after global placement, SI hangs on the
# flop's own QN, because a scan input that reaches every flop stalls repair in the
# timing-driven placer. The clock domain is kept as a property for the stitch.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 10 "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[dict exists $synchronizer $name]} {
    incr kept
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} {
    utl::error FLW 11 "$name is clocked from '$domain', not from clk or pclk"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect [dict get $nets QN]
  odb::dbStringProperty_create $inst scan_domain $domain
  incr swapped
}
utl::info FLW 12 "swapped $swapped flops to SDFH, kept $kept synchronizer stages"

# FANOUT TREES
# scan_en reaches every flop and clock gate, and a few reset and enable nets
# reach thousands of pins. Repair in the timing-driven placer stalls on such nets,
# so their loads are split in name order, which keeps register bits together, into
# groups of 32 behind a buffer, and the buffers again, until the net drives 32
# pins at most. Repair after placement then sizes the trees with real wires.
proc fanout_tree {block net master} {
  set level 0
  set prefix "fanout[$net getId]"
  while {[llength [$net getITerms]] > 32} {
    set loads [lsort -command {apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName]
    }}} [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]]
    for {set first 0} {$first < [llength $loads]} {incr first 32} {
      set name "${prefix}_${level}_[expr {$first / 32}]"
      set branch [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      foreach load [lrange $loads $first [expr {$first + 31}]] {
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
    }
    incr level
  }
  return $level
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 1000} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  if {[lsearch -regexp [lmap bterm [$net getBTerms] {$bterm getName}] {^p?clk$}] >= 0} continue
  set levels [fanout_tree $block $net $buffer_master]
  utl::info FLW 14 "[$net getName] drives its loads through $levels levels of buffers"
}
