if {[string match *.def $::env(CHECK_DB)]} {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
write_verilog $::env(CHECK_NETLIST)
