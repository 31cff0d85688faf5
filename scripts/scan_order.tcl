source [file join [file dirname [info script]] .. flow scan.tcl]

set listing_file [file join $::env(SCAN_DIR) haboob_scan_chains.txt]
set scandef_file [file join $::env(SCAN_DIR) haboob.scandef]
file delete $listing_file $scandef_file

if {[string match *.def $::env(SCAN_DB)]} {
  foreach lef $::env(SCAN_LEFS) { read_lef $lef }
  read_def $::env(SCAN_DB)
} else {
  read_db $::env(SCAN_DB)
}
set block [ord::get_db_block]

# scan inputs and scan outputs that a net reaches through repeaters, each with the inversions on the way
proc scan_stops {net inversions} {
  global passed
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$cell getMaster] getName]
    if {$pin eq "SI" && [regexp {^SDFH} $master]} {
      lappend stops [list flop $cell $inversions]
    } elseif {$pin eq "A" && [is_repeater $cell] && ![info exists passed($cell)]} {
      set passed($cell) 1
      set out [[$cell findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set step [regexp {^(INV|CKINV)} $master]
      lappend stops {*}[scan_stops $out [expr {$inversions + $step}]]
    }
  }
  return $stops
}

# clock port and active edge behind a flop, through the clock tree's repeaters and clock gates
proc clock_edge {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2 ? "falling" : "rising"}]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      incr inversions [regexp {^(INV|CKINV)} $master]
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# trace each chain flop by flop
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[\d+\]$}]]
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set where $scan_in
  set flops {}
  set inversions 0
  set fault ""
  while {$fault eq ""} {
    array unset passed
    set stops [expr {$net eq "NULL" ? {} : [scan_stops $net $inversions]}]
    if {[llength $stops] == 0} {
      set fault "dead end after $where"
      break
    }
    if {[llength $stops] > 1} {
      set names [lmap stop [lrange $stops 0 3] {
        expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [plain_name [lindex $stop 1]]}
      }]
      set fault "fork after $where to [llength $stops] stops ([join $names {, }])"
      break
    }
    lassign [lindex $stops 0] kind stop inversions
    if {$kind eq "port"} {
      if {$stop ne $scan_out} { set fault "$stop reached after $where" }
      break
    }
    if {[info exists chain_of($stop)]} {
      if {$chain_of($stop) == $chain} {
        set fault "loop back to [plain_name $stop] after $where"
      } else {
        set fault "[plain_name $stop] also on chain $chain_of($stop)"
      }
      break
    }
    set chain_of($stop) $chain
    lappend flops [list $stop [expr {$inversions % 2}]]

    # the kit's scan flops drive only QN, so each one inverts
    incr inversions
    set net [[$stop findITerm QN] getNet]
    set where [plain_name $stop]
  }
  if {$fault eq "" && [llength $flops] == 0} {
    set fault "no flops between $scan_in and $scan_out"
  }

  set chain_faults {}
  if {$fault ne ""} {
    lappend chain_faults $fault
  }
  set clocks {}
  foreach flop $flops {
    set clock [clock_edge [lindex $flop 0]]
    if {$clock eq ""} {
      lappend chain_faults "no clock port behind [plain_name [lindex $flop 0]]"
    } elseif {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] > 1} {
    lappend chain_faults "mixes clocks ([join $clocks {, }])"
  }
  lassign [lindex $clocks 0] clock edge
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  set chains($chain) [list $clock $edge $polarity $flops]
  if {[llength $chain_faults] == 0} {
    puts "chain $chain: $clock $edge, [llength $flops] flops, [expr {$inversions - [llength $flops]}]\
      link inverters, $polarity at scan_out"
  }
  foreach fault $chain_faults {
    puts "chain $chain: $fault, [llength $flops] flops traced"
    incr faults
  }
}

# every scan flop on a chain
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![info exists chain_of($inst)]} { lappend unchained [plain_name $inst] }
}
if {$faults > 0 || [llength $unchained] > 0 || $chain_count == 0} {
  set example [expr {[llength $unchained] > 0 ? " (such as [lindex [lsort $unchained] 0])" : ""}]
  puts "FAIL scan order: $faults faults on $chain_count chains, [llength $unchained] of $scan_flops scan flops\
    on no chain$example, in [$block getName] from $::env(SCAN_DB)"
  exit 1
}

# plain listing
set database [file normalize $::env(SCAN_DB)]
set listing [open $listing_file w]
puts $listing "# scan chains of [$block getName] in shift order
# chain CHAIN SCAN_IN SCAN_OUT CLOCK EDGE LENGTH POLARITY
#   POSITION INSTANCE POLARITY
# A chain line is followed by one line for each of its flops, position 0 next to scan_in. The
# polarity of a chain is that of the bit at scan_out against the bit shifted in at scan_in. The
# polarity of a flop is that of the bit it stores against the bit shifted in, counting the QN
# output of every flop before it and every inverter on the links. It is true or inverted.
design [$block getName]
database $database"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $chains($chain) clock edge polarity flops
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock $edge [llength $flops] $polarity"
  set position 0
  foreach flop $flops {
    lassign $flop inst inverted
    puts $listing "  $position [plain_name $inst] [expr {$inverted ? "inverted" : "true"}]"
    incr position
  }
}
close $listing

# SCANDEF, one partition a clock
set scandef [open $scandef_file w]
puts $scandef "VERSION 5.5 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN [$block getName] ;

SCANCHAINS $chain_count ;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $chains($chain) clock edge polarity flops
  puts $scandef "- chain_$chain
  + PARTITION ${clock}_$edge
  + START PIN scan_in\[$chain\]"
  puts $scandef "  + ORDERED"
  foreach flop $flops {
    puts $scandef "    [[lindex $flop 0] getName] ( IN SI ) ( OUT QN )"
  }
  puts $scandef "  + STOP PIN scan_out\[$chain\] ;"
}
puts $scandef "END SCANCHAINS

END DESIGN"
close $scandef

puts "PASS scan order: [array size chain_of] of $scan_flops scan flops on $chain_count chains,\
  written to $listing_file and $scandef_file"
