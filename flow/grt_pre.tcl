# LAYER ADJUSTMENT
# Three quarters of run r10's router violations lay on M2 and M3, where global
# routing had used 40% and 38% of the tracks and M7 only 2%. Less of M2 and M3
# goes to through wires, so that the router keeps room there for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# HELD CELLS
# The clock tree stage leaves the root clock gates held (dont_touch). Repair here
# buffers their enable nets, and no buffer can go ahead of a held cell's pin: on
# run r14 repair_design stopped with RSZ-3006 on lane 0's gate enable. The gates are
# released, and the trunk's buffers and nets stay held.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
