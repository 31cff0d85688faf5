set out $::env(HANDOFF_DIR)

# each timing model reads and holds the block's cell
foreach corner {slow fast} {
  read_liberty $out/haboob_$corner.lib
  set cell [get_lib_cells haboob_$corner/haboob]
  if {[llength $cell] != 1} { error "handoff: haboob_$corner.lib holds no cell haboob" }
  puts "handoff: haboob_$corner.lib read, [llength [get_lib_pins haboob_$corner/haboob/*]] pins"
}
