source flow/scan.tcl

# The pins are placed with the floorplan, so the flow skips its first global placement.
# Chains are stitched by location, so the cells are placed once here first.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} { incr placed }
}
if {$placed == 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

stitch_scan_chains 16
