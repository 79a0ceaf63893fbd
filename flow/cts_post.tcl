# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
source flow/clock_balance.tcl
# The memories' clock pins, taken off the net before the tree, get chains of their own (flow/macro_clock.tcl).
source flow/macro_clock.tcl
repair_timing_helper
detailed_placement
# Repair buffers come without supply connections.
global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
