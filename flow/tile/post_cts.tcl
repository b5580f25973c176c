# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set ::env(CORNER_REPORT) 4_cts_corners.rpt
source $::env(PROJECT_ROOT)/flow/tile/report_corners.tcl
