source $::env(PROJECT_DIR)/constraints/func.sdc

# SCAN ENABLE
# The flow leaves scan_en free so that hold repair sees the shift paths. It only
# changes in shift, where the clocks run at 10 ns, so its setup is bounded to that
# period here rather than the core period. Sign-off times it in mode shift.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_max_delay 10000 -from [get_ports scan_en]
}
