# Chains are built again after the clock tree, with the flops of one leaf together and the leaves
# in tree order, so that most links between leaves join siblings under one parent. On a link
# between leaves that part higher up, the derates on the unshared clock path appear as hold skew.

proc is_inverter {inst} {
  regexp {^(INV|CKINV)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

proc clock_parent {node} {
  set pin [expr {[regexp {^ICG} [[$node getMaster] getName]] ? "CLK" : "A"}]
  set net [[$node findITerm $pin] getNet]
  if {$net eq "NULL"} { error "scan: clock tree node [$node getName] has no input" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  set driver [driver_of $net]
  if {$driver eq ""} { error "scan: clock tree node [$node getName] has no driver" }
  return [[$driver getInst] getName]
}

proc mean_location {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# loads of a net other than its driver, as instance pins and ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

# Stops that a net reaches through repeaters on the way of a chain, an SI pin or the chain's
# scan_out port, each with the inversions on the way.
proc scan_stops {net port inversions} {
  set stops {}
  foreach load [net_loads $net] {
    if {[$load getTypeName] eq "dbBTerm"} {
      if {[$load getName] eq $port} { lappend stops [list $load $inversions] }
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend stops [list $load $inversions]
    } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet] $port \
        [expr {$inversions + [is_inverter $inst]}]]
    }
  }
  return $stops
}

# Flops and polarity from scan_in to scan_out. A fork or a dead end is an error, since the chain
# is then not what the stitch made.
proc trace_chain {chain} {
  set block [scan_block]
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  while {1} {
    set stops [scan_stops $net $port 0]
    if {[llength $stops] != 1} { error "scan: chain $chain reaches [llength $stops] stops after $flops flops" }
    lassign [lindex $stops 0] stop extra
    incr inversions $extra
    if {[$stop getTypeName] eq "dbBTerm"} {
      return [list $flops [expr {$inversions % 2}]]
    }
    incr flops
    incr inversions
    if {$flops > 100000} { error "scan: chain $chain loops" }
    set net [[[$stop getInst] findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan: chain $chain stops after $flops flops" }
  }
}

# The pin at which the last flop joins the way to scan_out. It is the first pin of that way after
# an even number of inversions whose later nets feed nothing else, so that the part kept is the
# port's own and moving it keeps the chain's polarity.
proc tail_sink {chain} {
  set block [scan_block]
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    lassign [lindex [scan_stops $net $port 0] 0] stop
    if {[$stop getTypeName] eq "dbBTerm"} break
    set last_net [[[$stop getInst] findITerm QN] getNet]
    set net $last_net
  }
  set path {}
  set net $last_net
  set inversions 0
  while {1} {
    set next ""
    foreach load [net_loads $net] {
      if {[llength [scan_stops_of_load $load $port]] > 0} { set next $load }
    }
    if {$next eq ""} { error "scan: no way from the last flop of chain $chain to $port" }
    lappend path [list $next $inversions [llength [net_loads $net]]]
    if {[$next getTypeName] eq "dbBTerm"} break
    set inst [$next getInst]
    incr inversions [is_inverter $inst]
    set net [[$inst findITerm Y] getNet]
  }
  for {set index 0} {$index < [llength $path]} {incr index} {
    lassign [lindex $path $index] pin before
    if {$before % 2 != 0} continue
    set own 1
    foreach step [lrange $path [expr {$index + 1}] end] {
      if {[lindex $step 2] != 1} { set own 0 }
    }
    if {$own} { return $pin }
  }
  error "scan: the way from the last flop of chain $chain to $port has no pin to move"
}

# scan_out ports that a load pin reaches through repeaters
proc scan_stops_of_load {load port} {
  if {[$load getTypeName] eq "dbBTerm"} {
    return [expr {[$load getName] eq $port ? [list $load] : {}}]
  }
  set inst [$load getInst]
  if {![is_repeater $inst] || [[$inst findITerm Y] getNet] eq "NULL"} { return {} }
  set found {}
  foreach stop [scan_stops [[$inst findITerm Y] getNet] $port 0] {
    if {[[lindex $stop 0] getTypeName] eq "dbBTerm"} { lappend found [lindex $stop 0] }
  }
  return $found
}

# flops of one leaf, each time the nearest to the last one
proc leaf_order {flops position} {
  set order {}
  while {[llength $flops] > 0} {
    set best -1
    set index 0
    foreach flop $flops {
      set gap [distance [$flop getLocation] $position]
      if {$best < 0 || $gap < $best_gap || ($gap == $best_gap && [$flop getName] < [[lindex $flops $best] getName])} {
        set best $index
        set best_gap $gap
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set position [$flop getLocation]
  }
  return $order
}

# Depth first through the tree. The children of each node are taken nearest first, measured from
# the last flop to the mean location of the child's flops. A node's own flops count as one child.
proc tree_order {node position} {
  upvar #0 scan_group_flops group_flops scan_tree_children children scan_tree_centre centre
  if {[info exists group_flops($node)]} {
    set order [leaf_order $group_flops($node) $position]
    return [list $order [[lindex $order end] getLocation]]
  }
  set pending $children($node)
  set order {}
  while {[llength $pending] > 0} {
    set best ""
    foreach child $pending {
      set gap [distance $centre($child) $position]
      if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && $child < $best)} {
        set best $child
        set best_gap $gap
      }
    }
    set pending [lsearch -all -inline -exact -not $pending $best]
    lassign [tree_order $best $position] part position
    lappend order {*}$part
  }
  list $order $position
}

proc clock_tree_order {flops start} {
  global scan_group_flops scan_tree_children scan_tree_centre
  array unset scan_group_flops
  array unset scan_tree_children
  array unset scan_tree_centre
  set block [scan_block]

  # the flops on each driver's clock net form a group below that driver
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne ""} {
      set source [[$driver getInst] getName]
    } elseif {[llength [$net getBTerms]] == 1} {
      set source [[lindex [$net getBTerms] 0] getName]
    } else {
      error "scan: [$flop getName] has no clock driver"
    }
    lappend scan_group_flops($source/flops) $flop
  }

  set root ""
  foreach group [array names scan_group_flops] {
    set node $group
    set parent [string range $group 0 end-6]
    while {1} {
      lappend subtree_flops($node) {*}$scan_group_flops($group)
      if {![info exists scan_tree_children($parent)] || $node ni $scan_tree_children($parent)} {
        lappend scan_tree_children($parent) $node
      }
      set inst [$block findInst $parent]
      if {$inst eq "NULL"} {
        if {$root ne "" && $root ne $parent} { error "scan: flops of one clock below $root and $parent" }
        set root $parent
        lappend subtree_flops($root) {*}$scan_group_flops($group)
        break
      }
      set node $parent
      set parent [clock_parent $inst]
    }
  }
  foreach node [array names subtree_flops] {
    set scan_tree_centre($node) [mean_location $subtree_flops($node)]
  }
  lassign [tree_order $root $start] order
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    error "scan: tree order holds [llength $order] of [llength $flops] flops below $root"
  }
  puts "scan: [llength $order] flops on [array size scan_group_flops] leaves below $root"
  return $order
}

# Repeaters left with no load once their scan inputs are disconnected, back to the first cell
# that is no repeater. A flop's own output net and the chain heads stay, since they are connected
# again.
proc release_repeaters {net keep} {
  if {[$net getName] in $keep} return
  if {[llength [net_loads $net]] > 0} return
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} return
  set repeater [$driver getInst]
  set input [[$repeater findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $repeater
  if {$input ne "NULL"} { release_repeaters $input $keep }
}

proc reorder_scan_chains {core_chains} {
  set block [scan_block]
  set chains [expr {$core_chains + 1}]

  # The paths from scan_in to the first SI and from the last flop to scan_out stay whole, with
  # their port buffers and repair inverters, so that no chain changes polarity.
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] length($chain) polarity($chain)
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set loads [net_loads $net]
      if {[llength $loads] != 1 || [[lindex $loads 0] getTypeName] eq "dbBTerm"} {
        error "scan: scan_in\[$chain\] has no single path to its first flop"
      }
      set inst [[lindex $loads 0] getInst]
      if {![is_repeater $inst]} break
      set net [[$inst findITerm Y] getNet]
    }
    set head($chain) $net
    set sink [tail_sink $chain]
    set tail($chain) $sink
  }

  # take the placement order apart
  set core_flops {}
  set ring_flops {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    switch -- [clock_source $inst] {
      core_clk { lappend core_flops $inst }
      ring_clk { lappend ring_flops $inst }
      default { error "scan: [$inst getName] has no clock port behind it" }
    }
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend old_nets [[$tail($chain) getNet] getName]
    $tail($chain) disconnect
  }
  set keep {}
  for {set chain 0} {$chain < $chains} {incr chain} { lappend keep [$head($chain) getName] }
  set before [llength [$block getInsts]]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { release_repeaters $net $keep }
  }
  puts "scan: [expr {$before - [llength [$block getInsts]]}] repeaters of the placement order removed"

  # cut the core order into chains of equal length, one flop apart at most
  set start [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set order [clock_tree_order $core_flops [list [$start xMin] [$start yMin]]]
  set count [llength $order]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set next [expr {($chain + 1) * $count / $core_chains}]
    lappend lists [settle_chain_end [lrange $order $first [expr {$next - 1}]]]
  }
  set start [[lindex [[$block findBTerm "scan_in\[$core_chains\]"] getBPins] 0] getBBox]
  lappend lists [settle_chain_end [clock_tree_order $ring_flops [list [$start xMin] [$start yMin]]]]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set net $head($chain)
    foreach flop [lindex $lists $chain] {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    $tail($chain) connect $net
  }

  # same lengths and polarities as the placement order
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] flops inverted
    if {$flops != $length($chain) || $inverted != $polarity($chain)} {
      error "scan: chain $chain has $flops flops, polarity $inverted after the reorder, $length($chain) and $polarity($chain) before"
    }
    puts "scan: chain $chain reordered by clock tree leaf, $flops flops, [expr {$inverted ? "inverted" : "true"}]"
  }

  # The order meant here, which the chain check compares with each routed layout.
  set intent [open $::env(RESULTS_DIR)/4_cts_scan_intent.txt w]
  puts $intent "# scan chains as built by clock-tree leaf: a chain line, then its flops from scan_in on"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $intent "chain $chain [llength [lindex $lists $chain]]"
    foreach flop [lindex $lists $chain] {
      puts $intent "  [string map {\\ ""} [$flop getName]]"
    }
  }
  close $intent
}
