set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
# 3% of the period, but never below the 32 ps that the specification's limits set, which binds
# at the raised clock (3% of 1025.6 ps is 30.8 ps)
set_clock_uncertainty -setup [expr {max(0.03 * $core_period, 32.0)}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# test pins
# scan_mode is a static test pin, 0 in func and 1 in shift, where it bypasses the reset synchronisers.
set_case_analysis $scan_mode_value [get_ports scan_mode]
if {$scan_en_value ne ""} {
  # scan_en is held by the mode, 0 in func and 1 while shifting.
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# transport ingress and credit return
set ingress [get_ports {in_valid in_data[*] in_peer[*] in_slot[*] in_last}]
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set credit [get_ports {in_ready cr_valid cr_peer[*] cr_count[*]}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $credit
set_output_delay {*}$core_outside -min 0 $credit

# egress
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set egress [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $egress
set_output_delay {*}$core_outside -min 0 $egress

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# scan, chains 0 to 15 on core_clk and chain 16 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
if {$scan_en_value eq ""} {
  # Left free for layout, scan_en is a static test pin that settles long before shifting
  # starts, so it is bounded like the reset pins instead of being timed to one clock.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# resets
# The reset pins are asynchronous. In func they reach only the first synchroniser stage, in shift
# they pass the bypass to every reset, so each path is bounded from the pin and has no hold check.
set reset_pins [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# clock crossings
# Request and acknowledge cross into a two-flop synchroniser. Paths into its first stage are
# asynchronous, so they are bounded to one core period and take no hold check.
set sync_first [get_pins *_sync.meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first

# The commit and snapshot words are held stable while their request is high and are taken only
# after the synchronised request, so they are bounded like the request and take no hold check.
set commit_held [get_cells *commit_data*]
set_max_delay 1000 -ignore_clock_latency -from $commit_held -to [get_clocks core_clk]
set_false_path -hold -from $commit_held -to [get_clocks core_clk]
set snapshot_held [get_cells *snap_data*]
set_max_delay 1000 -ignore_clock_latency -from $snapshot_held -to [get_clocks ring_clk]
set_false_path -hold -from $snapshot_held -to [get_clocks ring_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile_64x64}]
