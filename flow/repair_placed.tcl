# Setup repair with ideal clocks, ahead of legalization. ORFS repairs setup only
# from the clock tree on, and the long paths of this netlist need the placed
# wires to be sized and buffered first.
repair_timing -setup -repair_tns 20 -max_utilization 70 -verbose
report_worst_slack -max
report_tns
