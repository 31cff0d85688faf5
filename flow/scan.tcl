proc scan_block {} {
  return [ord::get_db_block]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(DFFHQN|SDFH)x\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port behind a flop, through clock gates and repeaters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[regexp {^ICG} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flop inputs that a net reaches through repeaters
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[is_repeater $cell]} {
      set out [[$cell findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[flop_loads $out] }
    } elseif {[is_flop $cell] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $cell
    }
  }
  return $found
}

# The reset synchronisers stay plain flops, because scan_mode already bypasses them. They are the
# three flops in a row behind each reset pin.
proc reset_synchronisers {} {
  set block [scan_block]
  set found {}
  foreach pin {core_rst_n ring_rst_n} {
    set stage [flop_loads [[$block findBTerm $pin] getNet]]
    for {set depth 0} {$depth < 3 && [llength $stage] == 1} {incr depth} {
      lappend found [[lindex $stage 0] getName]
      set stage [flop_loads [[[lindex $stage 0] findITerm QN] getNet]]
    }
    if {$depth != 3} {
      error "scan: no three-flop synchroniser behind $pin"
    }
  }
  return $found
}

# the first stage of a synchroniser takes its D from a flop of the other clock
proc is_synchroniser_input {inst} {
  set net [[$inst findITerm D] getNet]
  set own [clock_source $inst]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set cell [$driver getInst]
    if {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    return [expr {[is_flop $cell] && [clock_source $cell] ne $own}]
  }
  return 0
}

proc swap_scan_flops {} {
  set block [scan_block]
  set db [ord::get_db]
  set keep [reset_synchronisers]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {$name in $keep} continue
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, [llength $keep] reset synchroniser flops kept"
}

# flops in a serpentine through horizontal bands, top band first
proc serpentine {insts bands} {
  set block [scan_block]
  set core [$block getCoreArea]
  set bottom [$core yMin]
  set band_height [expr {double([$core yMax] - $bottom) / $bands}]
  set rows {}
  for {set band 0} {$band < $bands} {incr band} { lappend rows {} }
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - $bottom) / $band_height))}]
    lset rows $band [linsert [lindex $rows $band] end [list $x $y $inst]]
  }
  set order {}
  set westward 0
  for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lindex $rows $band]]]
    if {$westward} { set sorted [lreverse $sorted] }
    foreach item $sorted { lappend order [lindex $item 2] }
    set westward [expr {!$westward}]
  }
  return $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# remove what drove a scan output before stitching (tie cells and their buffers)
proc release_net {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set cell [$driver getInst]
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $cell
  foreach input $inputs { release_net $input }
}

proc stitch_chain {chain flops} {
  set block [scan_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} { release_net $old }
}

# no chain may end on a synchroniser's first stage
proc settle_chain_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![is_synchroniser_input [lindex $flops $index]]} break
  }
  if {$index != $last} {
    set moved [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $moved
  }
  return $flops
}

proc stitch_scan_chains {core_chains} {
  set block [scan_block]
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    switch -- [clock_source $inst] {
      core_clk { lappend core_flops $inst }
      ring_clk { lappend ring_flops $inst }
      default { error "scan: [$inst getName] has no clock port behind it" }
    }
  }

  set order [serpentine $core_flops 4]
  set count [llength $order]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set next [expr {($chain + 1) * $count / $core_chains}]
    set flops [settle_chain_end [lrange $order $first [expr {$next - 1}]]]
    stitch_chain $chain $flops
    puts "scan: chain $chain on core_clk, [llength $flops] flops"
  }

  set flops [settle_chain_end [serpentine $ring_flops 2]]
  stitch_chain $core_chains $flops
  puts "scan: chain $core_chains on ring_clk, [llength $flops] flops"
}
