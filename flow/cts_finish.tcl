# Clock tree completion

# Rehang stray registers, balance the tree, trim the port registers and join
# the memories to the register tree
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/stray_sinks.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/memory_clocks.tcl

# Put the scan chains in order leaf by leaf, before any hold repair
source $::env(FLOW_DIR)/scan_restitch.tcl

# Reread the constraints against the built tree, so that port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup at both corners. Hold waits for global route. Repaired here as
# well, on placement estimates and on port budgets counted from a tree without
# wires, it took 4,416 delay cells at this stage and 5,557 by the end of global
# route on the release 1.1 placement.
repair_timing_helper -setup
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize the new cells and join them to the supplies
detailed_placement
check_placement
global_connect
