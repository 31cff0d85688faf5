# Over the macros only M5 to M7 are free, and M6 is then the one horizontal layer that can cross
# them. M6 and M7 have wide pitches and no pin access, so they keep more of their tracks.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Repair after the tree moved its latencies, so the port budgets are counted again from the mean
# arrival as it stands now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
