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

# The hand-off timing model lumps an input's wire into its pin, which misjudges a long port wire
# once the level above sets a driving cell. Where the settings give a reach, an input whose first
# cell lies farther from its pin gets a buffer just inside the pin.
if {[info exists ::env(PORT_BUFFER_REACH_UM)] && $::env(PORT_BUFFER_REACH_UM) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {$::env(PORT_BUFFER_REACH_UM) * $dbu}]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq "" || $nearest <= $reach} continue
    set x [expr {min(max($pin_x, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer_net
    incr buffered
  }
  puts "port buffers: $buffered inputs farther than $::env(PORT_BUFFER_REACH_UM) um from their first cell"
}

detailed_placement
check_placement -verbose

flow_report_periods 4_cts
