# Clock tree completion

# Rehang stray registers, balance the tree, trim the port registers and join
# the memories to the register tree
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/stray_sinks.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/memory_clocks.tcl

# Reread the constraints against the built tree, so that port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners. The hold delay cells are freed here
# because the memory and scan paths need many small delays.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize the new cells and join them to the supplies
detailed_placement
check_placement
global_connect
