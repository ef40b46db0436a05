source $::env(PROJECT_DIR)/constraints/func.sdc

# SCAN ENABLE
# The flow leaves scan_en free so that hold repair sees the shift paths. It changes
# only between shift and capture, under the tester's 10 ns clocks, so its setup is
# bounded to that period here rather than the core period. Sign-off holds it at 1 in
# shift and at 0 in func, so no sign-off mode times its change.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_max_delay 10000 -from [get_ports scan_en]
}
