set clk_period 10000
set pclk_period 10000

# TEST CONTROLS
# Scan shift: every flop takes SI and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses the reset synchronizers, so rst_n and preset_n drive the resets directly.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports preset_n]
# rst_n and preset_n are held by the tester and asynchronous to both clocks, so each
# is bounded to one period of its clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports preset_n] $pclk_period
set_false_path -hold -from [get_ports preset_n]

# CROSSINGS
# The pclk chain and the clk chains shift on unrelated tester clocks, so paths
# between them are bounded to one period and have no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
