source flow/report.tcl
source flow/scan.tcl
source flow/scan_reorder.tcl

# Chains follow the clock tree from here on. The new links and the long nets to the scan ports
# are buffered before any timing repair.
reorder_scan_chains 16
estimate_parasitics -placement
repair_design_helper

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

repair_timing_helper -setup

# The platform bars every *xp* cell to ease congestion, and with them the kit's delay cells, so hold
# would be padded with several plain buffers a path. They are allowed for hold repair alone.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

flow_report_periods 4_cts
