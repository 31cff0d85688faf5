# Cell count of each unit inside the whole block: the synthesis script's settings with every module
# kept as its own level, so each count is the module's logic in its real context. Boundaries stop
# optimisation across modules, so the total is a little above the flat netlist's.
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 4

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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

read_rtl -top haboob {*}$sources

set ::env(CORE_PERIOD_PS) 1025.6
read_sdc -read_dir /opt/signoff $sdc_file
unset_path_exceptions -from [get_ports {core_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

synthesize -effort high
report_cell_usage > $out_dir/unit_cells.txt
report_cell_usage -flat > $out_dir/flat_cells.txt
