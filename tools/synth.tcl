lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 8

# slow corner, LVT and SLVT, macros last
foreach vt {LVT SLVT} {
  foreach family {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                  AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                  SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $family]
  }
}

# the macros that the sources instantiate
set macros {}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_256x256} {
  foreach source $sources {
    set file [open $source]
    set text [read $file]
    close $file
    if {[regexp "\\m$macro\\M" $text]} {
      lappend macros $macro
      break
    }
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops go in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# registers as written, so the netlist compares with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures {leak_price 0.3}

read_rtl -top haboob {*}$sources

# the base is built to the raised clock, which leaves room for the timing ECO
set ::env(CORE_PERIOD_PS) 1025.6
read_sdc -read_dir /opt/signoff $sdc_file

# Untimed reset pins would have the reset bypass built as a hazard-free multiplexer, whose
# consensus term passes the raw pin on even with scan_mode held at 0, so the crossing check sees
# the pin reach every register. scan_mode is static, so here the pins are timed as plain inputs.
unset_path_exceptions -from [get_ports {core_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
set cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
puts [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/haboob.v
