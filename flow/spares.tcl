set start_db $::env(SPARE_START_DB)
set start_spef $::env(SPARE_START_SPEF)
set summary_intent $::env(SPARE_SCAN_INTENT)
set out $::env(SPARE_OUT)
set chain_spread $::env(SPARE_CHAIN_SPREAD)

source flow/scan.tcl

# libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# routed gated revision and its extracted parasitics
read_db $start_db
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc constraints/haboob_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out.rpt w]

proc note {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  close $::report
  error "spares: $message"
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER)} [$master getName]]}
}

proc plain_name {name} {
  string map {\\ ""} $name
}

proc report_slacks {label} {
  foreach mode {func shift} {
    read_sdc constraints/haboob_$mode.sdc
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      note [format "%s, %s %s: setup wns %.1f tns %.1f, hold wns %.1f (ps)" $label $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
  }
  read_sdc constraints/haboob_func.sdc
}

proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      if {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
      set pin [sta::db_to_sta_pin $iterm]
      dict set sinks "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]" \
        [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  return $sinks
}

# routed wires of every signal net, as the database encodes them
proc routed_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set data {}
    if {$wire ne "NULL"} {
      set count [$wire count]
      for {set index 0} {$index < $count} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set wires [$net getName] $data
  }
  return $wires
}

set start_wires [routed_wires]
set start {}
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_slacks "start"

# cluster content
set content {
  flop SDFHx1 2
  nand2 NAND2xp67 3
  nor2 NOR2xp67 3
  and2 AND2x2 1
  or2 OR2x2 1
  inv INVx1 2
  xor2 XOR2xp5 1
  xnor2 XNOR2xp5 1
  ao21 AO21x1 1
  oa21 OA21x2 1
  ao22 AO22x1 1
  buf BUFx2 1
  delay HB1xp67 1
  tie_low TIELOx1 1
  tie_high TIEHIx1 1
}

# Ungated leaf nets of the core clock that already clock a flop. Two more pins on a BUFx4 leaf
# moved its other sinks by 6.4 ps, so those leaves are left out.
set leaves {}
set leaf_flops {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} { incr flops }
  }
  if {$flops == 0 || [string match BUFx4_* [[[$driver getInst] getMaster] getName]]} continue
  lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} { lappend leaf_flops [[$iterm getInst] getLocation] }
  }
}
# Cluster centres stand on a grid of 9 by 6 over the die, half a pitch in from its edges. A
# centre within 3 um of a macro is dropped, and so is one with no flop of those leaves within
# 15 um, since its spare flops would stretch a leaf net that far. Such points lie in the channels
# of the value macros, where the first runs moved a leaf's other sinks by up to 11 ps.
set columns 9
set rows 6
set clearance [expr {3 * $dbu}]
set flop_reach [expr {15 * $dbu}]
set die [$block getDieArea]
set pitch_x [expr {double([$die dx]) / $columns}]
set pitch_y [expr {double([$die dy]) / $rows}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$die xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$die yMin] + ($row + 0.5) * $pitch_y)}]
    set blocked 0
    foreach box $macros {
      if {$x >= [$box xMin] - $clearance && $x <= [$box xMax] + $clearance &&
          $y >= [$box yMin] - $clearance && $y <= [$box yMax] + $clearance} {
        set blocked 1
      }
    }
    set nearest ""
    foreach record $leaf_flops {
      lassign $record flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $flop_reach} { set blocked 1 }
    if {!$blocked} { lappend centres [list $column $row $x $y] }
  }
}
set cells_per_cluster 0
foreach {kind master count} $content { incr cells_per_cluster $count }
note [format "clusters: %d of %d grid points, pitch %.2f x %.2f um, %d cells each, %d cells in all" \
  [llength $centres] [expr {$columns * $rows}] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  $cells_per_cluster [expr {[llength $centres] * $cells_per_cluster}]]
if {[llength $centres] * $cells_per_cluster > 800} { fail "more than 800 spare cells" }

# clock sinks before the spares
set sinks_before [clock_sinks]

remove_fillers
global_route -start_incremental

# cells of each cluster, all at its centre before legalisation
set spares {}
set clusters {}
foreach centre $centres {
  lassign $centre column row x y
  set cluster [format "spare_%d_%d" $column $row]
  set members {}
  foreach {kind master count} $content {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${cluster}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend members $kind $inst
      lappend spares $inst
    }
  }
  lappend clusters $cluster $centre $members
}

# Only the spares are legalised, every other cell locked, so they take the free sites nearest
# their centre.
set statuses {}
set spare_names {}
foreach inst $spares { dict set spare_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
  if {[dict exists $spare_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
proc check_start {} {
  set moved {}
  dict for {name record} $::start {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "cell $name was removed" }
    if {[$inst getLocation] ne [lindex $record 1] || [[$inst getMaster] getName] ne [lindex $record 0]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} { fail "cells of the start moved or changed: [lrange $moved 0 9]" }
}
check_start

set used_leaves {}

# scan chains as the summary revision left them
set chain_of {}
set intent {}
set file [open $summary_intent]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[regexp {^chain (\d+)} $line -> chain]} {
    dict set intent $chain {}
    continue
  }
  set name [string trim $line]
  dict lappend intent $chain $name
  dict set chain_of $name $chain
}
close $file
set scan_flops {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[dict exists $chain_of $name] && [dict get $chain_of $name] < 16} {
    lappend scan_flops [list $inst {*}[$inst getLocation]]
  }
}

# Every gate input and flop D pin is tied low by the cluster's own tie cell, so every spare output
# is static. Each cluster's two flops go into a chain together, ahead of the nearest flop that sits
# on an ungated leaf of the core clock, and take that leaf, so the new scan links share its clock
# edge and the chain keeps its polarity. A leaf takes one cluster, and a chain already near the
# spread limit is passed over. Leaves chosen by the distance of their buffer instead stretched the
# leaf nets by up to 56 um and moved their other sinks by up to 9 ps.
set changed_nets {}
set longest_reach 0
set file [open $out.spares.tsv w]
puts $file "cell\tmaster\tkind\tcluster\tx_um\ty_um"
set stitch [open $out.spare_flops.tsv w]
puts $stitch "flop\tclock_leaf\tchain\tahead_of"
foreach {cluster centre members} $clusters {
  lassign $centre column row x y
  set tie [dict get $members tie_low]
  set tie_net [odb::dbNet_create $block ${cluster}_tie_low]
  [$tie findITerm L] connect $tie_net
  set flops {}
  foreach {kind inst} $members {
    lassign [$inst getLocation] cell_x cell_y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $kind $cluster \
      [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]] \t]
    if {$kind in {tie_low tie_high}} continue
    if {$kind eq "flop"} {
      [$inst findITerm D] connect $tie_net
      lappend flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
  }

  set leaf_names {}
  foreach leaf $::leaves { dict set leaf_names [[lindex $leaf 0] getName] 1 }
  set lengths {}
  dict for {chain order} $intent {
    if {$chain < 16} { lappend lengths [llength $order] }
  }
  set level [expr {[tcl::mathfunc::min {*}$lengths] + $chain_spread - 4}]
  lassign [[lindex $flops 0] getLocation] flop_x flop_y
  set ranked {}
  foreach record $::scan_flops {
    lassign $record inst scan_x scan_y
    set leaf_name [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_names $leaf_name] || [dict exists $used_leaves $leaf_name]} continue
    if {[llength [dict get $intent [dict get $chain_of [plain_name [$inst getName]]]]] > $level} continue
    lappend ranked [list [expr {abs($scan_x - $flop_x) + abs($scan_y - $flop_y)}] $inst]
  }
  if {[llength $ranked] == 0} { fail "no scan flop for $cluster on a free leaf in a chain under $level flops" }
  lassign [lindex [lsort -integer -index 0 $ranked] 0] reach target
  set longest_reach [expr {max($longest_reach, $reach)}]
  set leaf [[$target findITerm CLK] getNet]
  dict set used_leaves [$leaf getName] 1
  lassign $flops first second
  set scan_in [[$target findITerm SI] getNet]
  set link [odb::dbNet_create $block ${cluster}_scan_link]
  set scan_out [odb::dbNet_create $block ${cluster}_scan_out]
  [$target findITerm SI] disconnect
  [$first findITerm SI] connect $scan_in
  [$first findITerm QN] connect $link
  [$second findITerm SI] connect $link
  [$second findITerm QN] connect $scan_out
  [$target findITerm SI] connect $scan_out
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$target findITerm SE] getNet]
  }
  foreach net [list $scan_in $leaf [[$target findITerm SE] getNet]] {
    dict set changed_nets [$net getName] 1
  }

  set target_name [plain_name [$target getName]]
  set chain [dict get $chain_of $target_name]
  set order [dict get $intent $chain]
  set position [lsearch -exact $order $target_name]
  dict set intent $chain [linsert $order $position [$first getName] [$second getName]]
  foreach flop $flops {
    dict set chain_of [$flop getName] $chain
    puts $stitch [join [list [$flop getName] [$leaf getName] $chain $target_name] \t]
  }
}
close $file
close $stitch
foreach inst $spares { $inst setDoNotTouch 1 }
note [format "spare flops: %d, each pair at most %.1f um from the flop whose leaf and chain it joins" \
  [expr {2 * [llength $centres]}] [expr {double($longest_reach) / $dbu}]]

set file [open $out.scan_intent.txt w]
puts $file "# scan chains of the power revision with the spare flops: a chain line, then its flops from scan_in on"
dict for {chain order} $intent {
  puts $file "chain $chain [llength $order]"
  foreach name $order { puts $file "  $name" }
}
close $file
set lengths {}
dict for {chain order} $intent {
  if {$chain < 16} { lappend lengths [llength $order] }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
note "core_clk chains with the spare flops: $shortest to $longest flops"
if {$longest - $shortest > $chain_spread} { fail "chains differ by more than $chain_spread flops" }

# nets whose pins changed are routed again, the new ones for the first time
dict for {name flag} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets routed again: [dict size $changed_nets], new nets: [expr {3 * [llength $centres]}]"
global_route -end_incremental

set route_args [list -output_drc $out.drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} { fail "nets are left unrouted" }

filler_placement $::env(FILL_CELLS)
global_connect

set now 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  incr now
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
# The antenna repair may add diodes, which would be cells outside the spare list.
check_start
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
set extra [expr {$now + $macros - [dict size $start] - [llength $spares]}]
if {$extra != 0} { fail "$extra cells added beside the spares" }
note [format "spare cells added: %d, no cell of the start moved, resized or removed" [llength $spares]]
note [format "slvt share: %.2f%% (%d of %d cells), cap 32%%" [expr {100.0 * $slvt / $now}] $slvt $now]

# The router also moves the wires of neighbouring nets to clear spacing, so every net is compared
# with the start and those moved without a changed pin are named.
set moved 0
set others {}
dict for {name data} [routed_wires] {
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $data} continue
  incr moved
  if {[dict exists $start_wires $name] && ![dict exists $changed_nets $name]} {
    lappend others [plain_name $name]
  }
}
note "nets whose wires differ from the start: $moved, [llength $others] of them with no changed pin"
set others [lsort -dictionary $others]
for {set first 0} {$first < [llength $others]} {incr first 6} {
  note "  [join [lrange $others $first [expr {$first + 5}]]]"
}

# results
write_db $out.odb
write_def $out.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical $master]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}
report_slacks "after routing and extraction"
foreach mode {func shift} {
  read_sdc constraints/haboob_$mode.sdc
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach kind {max min} {
      if {[sta::worst_slack_scene $scene $kind] < 0} { fail "negative $kind slack in $mode at the $corner corner" }
    }
  }
}
read_sdc constraints/haboob_func.sdc

# Every clock sink but the spares against the gated revision and against the summary revision,
# whose arrivals the clock gating step wrote.
# A start routed by the flow itself, as a derivative's is, has no summary revision to compare.
set summary_sinks {}
set summary_file [file rootname $start_db].summary_sinks.tsv
if {[file exists $summary_file]} {
  set file [open $summary_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name slow fast
    dict set summary_sinks $name [list $slow $fast]
  }
  close $file
}
set sinks_after [clock_sinks]
set file [open $out.sinks.tsv w]
puts $file "sink\tsummary_slow_ps\tgated_slow_ps\tslow_ps\tsummary_fast_ps\tgated_fast_ps\tfast_ps"
set largest 0.0
set largest_summary 0.0
set far 0
set compared 0
dict for {name arrivals} $sinks_before {
  if {![dict exists $sinks_after $name]} { fail "clock sink $name is gone" }
  lassign $arrivals slow fast
  lassign [dict get $sinks_after $name] slow_after fast_after
  set largest [expr {max($largest, abs($slow_after - $slow))}]
  if {[string match *u_regfile/* $name] || [string match *u_ram/* $name]} continue
  if {![dict exists $summary_sinks $name]} continue
  incr compared
  lassign [dict get $summary_sinks $name] summary_slow summary_fast
  set change [expr {$slow_after - $summary_slow}]
  set largest_summary [expr {max($largest_summary, abs($change))}]
  if {abs($change) > 5.0} { incr far }
  puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $summary_slow $slow $slow_after $summary_fast $fast $fast_after]
}
close $file
note [format "other clock sinks: largest change %.1f ps at SS against the gated revision" $largest]
if {[file exists $summary_file]} {
  note [format "other clock sinks against the summary revision: %d compared outside the macros, %d moved by more than 5 ps, largest %.1f ps at SS" \
    $compared $far $largest_summary]
} else {
  note "other clock sinks against the summary revision: not compared, the start has no summary revision"
}
close $report
