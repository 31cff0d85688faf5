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

# A free spare flop holds its tied D and feeds only the next flop's SI, which scan_en held low
# leaves unread, so it has no partner in the patched netlist. The checked copy takes each one out
# and joins its chain links, and any other load of its output stops the run.
if {[info exists ::env(EQUIV_SPARES)]} {
  set file [open $::env(EQUIV_SPARES)]
  gets $file
  set dropped 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master kind
    if {$kind ne "flop"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare flop $name is missing" }
    set data [[$inst findITerm D] getNet]
    set tied 0
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} continue
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {[[$iterm getMTerm] getName] ne "SI"} { error "free spare flop $name drives [[$iterm getInst] getName]" }
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $scan_in
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr dropped
  }
  close $file
  puts "free spare flops taken out of the checked copy: $dropped"
  write_verilog -remove_cells $physical $::env(EQUIV_CHECKED)
}
