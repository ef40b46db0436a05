set clk_period 943
set pclk_period 10000

# TEST CONTROLS
# Scan mode is off in functional operation, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Scan shift is off in functional operation. The flow leaves scan_en free, so
  # that placement and repair also see the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports preset_n]
# rst_n and preset_n are asserted asynchronously and released through the reset
# synchronizers, so each is bounded to one period of its clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports preset_n] $pclk_period
set_false_path -hold -from [get_ports preset_n]

# CROSSINGS
# clk and pclk are asynchronous. Every crossing is a two-flop synchronizer or held
# data qualified by one, so each path is bounded to one core period, well inside the
# two-cycle latency of the synchronized request, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
