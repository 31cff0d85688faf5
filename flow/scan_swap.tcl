source flow/scan.tcl
swap_scan_flops

# The swap makes new instances, and the timer drops exceptions on the old ones, so the
# constraints are read again.
read_sdc $::env(FLOW_SDC)
