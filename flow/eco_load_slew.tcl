# LOAD SLEW (sourced by flow/eco.tcl in its full and hold modes)
# repair_design judges a net by its driver pin, and a strong driver far from its
# loads passes while the slew grows along the wire past the limit at the loads.
# The loads over the bar, the limit less the margin (percent of the limit), at
# any corner go to a new buffer at their middle. A single load gains nothing
# from a buffer beside it, whose input would see the same wire, so its buffer
# stands halfway between the driver and the load. On a clock net the loads
# moved gain a stage of delay, which hold repair then sees.
proc eco_load_slew {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
  }

  # pins over the bar, worst first
  set over [dict create]
  set count 200
  while {1} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count $count -digits 2 -no_line_splits
    set report [sta::redirect_string_end]
    set listed 0
    set inside 0
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
      incr listed
      set inside [expr {$slack < $limit * $margin / 100.0}]
      if {$inside} { dict set over $name $slew }
    }
    if {$listed < $count || !$inside} break
    set count [expr {$count * 4}]
  }

  # loads by net
  set loads [dict create]
  set nets [dict create]
  set driver_over [dict create]
  set left {}
  dict for {name slew} $over {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { lappend left "$name (a port)"; continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "load slew: no database net for $name"
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} { dict set driver_over [$net getId] 1; continue }
    dict set nets [$net getId] $net
    dict lappend loads [$net getId] [list $iterm $pin $slew]
  }

  set buffered 0
  dict for {id net} $nets {
    set items [dict get $loads $id]
    set net_name [get_full_name [get_nets -of_objects [lindex $items 0 1]]]
    set driver [$net getFirstOutput]
    if {[dict exists $driver_over $id]} { lappend left "$net_name (driver over the bar)"; continue }
    if {$driver eq "NULL"} { lappend left "$net_name (driven by a port)"; continue }
    if {[$net isDoNotTouch]} { lappend left "$net_name (dont_touch)"; continue }
    set moved [lmap item $items { lindex $item 0 }]
    set pins [lmap item $items { lindex $item 1 }]
    set before [tcl::mathfunc::max {*}[lmap item $items { lindex $item 2 }]]
    set fanout 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr fanout } }

    # buffer master
    set driver_master [[$driver getInst] getMaster]
    if {[$net getSigType] eq "CLOCK"} {
      set cell [lindex [get_lib_cells -quiet */[$driver_master getName]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        lappend left "$net_name (clock driven by [$driver_master getName])"
        continue
      }
      set master $driver_master
    } else {
      # one size up from BUFx4 for every 8 loads, in the driver's flavour
      if {![regexp {_ASAP7_75t_[A-Z]+$} [$driver_master getName] flavour]} { set flavour _ASAP7_75t_R }
      set sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f}
      set master NULL
      foreach size [lrange $sizes [expr {min([llength $moved] / 8, [llength $sizes] - 1)}] end] {
        set candidate [$db findMaster $size$flavour]
        if {$candidate eq "NULL"} continue
        set dont_use 0
        foreach pattern [env_var_or_empty DONT_USE_CELLS] {
          if {[string match $pattern $size$flavour]} { set dont_use 1 }
        }
        if {!$dont_use} { set master $candidate; break }
      }
      if {$master eq "NULL"} { lappend left "$net_name (no buffer of flavour $flavour)"; continue }
    }

    # location
    lassign [[$driver getInst] getLocation] dx dy
    lassign [eco_middle $moved] x y
    if {[llength $moved] == 1} {
      set x [expr {($x + $dx) / 2}]
      set y [expr {($y + $dy) / 2}]
    }
    # A point over a macro moves toward the driver until it is clear of it. Left
    # there, the legalizer puts the cell on either side of the macro, and on the
    # load's side the driver would again see the whole wire.
    set steps 64
    for {set step 0} {$step < $steps} {incr step} {
      set px [expr {$x + ($dx - $x) * $step / $steps}]
      set py [expr {$y + ($dy - $y) * $step / $steps}]
      set clear 1
      foreach box $macros {
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]

    set net_argument {}
    if {[llength $pins] > 1} { set net_argument [list -net [get_nets -of_objects [lindex $pins 0]]] }
    insert_buffer -buffer_cell [$master getName] {*}$net_argument -load_pins $pins \
      -location $location -buffer_name eco_load_buffer -net_name eco_load_net

    # the loads tell what insert_buffer made
    set new_net [[lindex $moved 0] getNet]
    set buffer [expr {$new_net eq "NULL" ? "NULL" : [$new_net getFirstOutput]}]
    if {$buffer eq "NULL" || [$new_net getId] == $id || [[$buffer getInst] getMaster] ne $master} {
      error "load slew: insert_buffer made no [$master getName] for the loads of $net_name"
    }
    foreach iterm $moved {
      if {[$iterm getNet] ne $new_net} {
        error "load slew: insert_buffer left [[$iterm getInst] getName] off [$new_net getName]"
      }
    }
    set buffer [$buffer getInst]
    $buffer setPlacementStatus PLACED
    if {[$net getSigType] eq "CLOCK"} { $new_net setSigType CLOCK }

    # The resizer estimates both nets at its next timing update. Estimated here
    # with est::estimate_parasitic_net, they crashed the repair_design and
    # repair_timing that followed (Search::requiredInvalid, with 4 and 14 threads).
    incr buffered
    puts [format "ECO: load slew on %s: %d of %d loads to %s (%s) at (%.1f, %.1f um), worst slew %.1f ps" \
      $net_name [llength $moved] $fanout [$buffer getName] [$master getName] {*}$location $before]
  }
  puts "ECO: load slew over the limit less $margin%: [dict size $over] pins on\
    [dict size $nets] nets, $buffered buffered, [llength $left] left: [lrange $left 0 9]"
  return $buffered
}
