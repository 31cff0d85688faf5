read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# taps and spacers have no function and no liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# The reference ties the scan outputs low and the chains drive them here, so they are compared
# on neither side. Only the copy in memory loses them.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_CHECKED)
