# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# DRIVERS AND LOADS
# Every input is driven by a BUFx4 at its neighbour. A load is one BUFx4 input
# (0.51 fF) plus the stub to it at 0.17 fF/um: 20 um to the fabric's register
# slice, the sensor block and the APB bridge (4 fF), 30 um to the test
# controller (6 fF), and 9 um to the adjacent display controller (2 fF), as the
# specification's Drivers and loads table gives them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" axi_*]
set_load 4 [get_ports -filter "direction == output" pose_*]
set_load 2 [get_ports -filter "direction == output" pix_*]
set_load 4 [get_ports -filter "direction == output" apb_*]
set_load 6 [get_ports scan_out*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 470 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 470 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

set pose_in [get_ports -filter "direction == input" pose_*]
set pose_out [get_ports -filter "direction == output" pose_*]
set_input_delay {*}$outside -max 380 $pose_in
set_input_delay {*}$outside -min 0 $pose_in
set_output_delay {*}$outside -max 380 $pose_out
set_output_delay {*}$outside -min 0 $pose_out

set pix_in [get_ports -filter "direction == input" pix_*]
set pix_out [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$outside -max 330 $pix_in
set_input_delay {*}$outside -min 0 $pix_in
set_output_delay {*}$outside -max 330 $pix_out
set_output_delay {*}$outside -min 0 $pix_out

set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set outside [at_mean_arrival pclk]
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max 4000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 4000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

set_input_delay {*}$outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[3]}]
