set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# one corner a session, so the model gets that corner's clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The model is written without the constraints' driving cells, so that the level above times its
# own drivers into the pins. The shared constraints are read with that command turned into a no-op
# for this session.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/haboob_func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# the tree's latency is in the model, the source latency belongs to the level above
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name haboob_$corner -cell_name haboob $out/haboob_$corner.lib

# abstract and constraints, as the block is timed in its own sign-off
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/haboob.lef
  read_sdc constraints/haboob_func.sdc
  write_sdc $out/haboob.sdc
}
