set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set patch $::env(ECO_PATCH)
set base_intent $::env(ECO_SCAN_INTENT)
set out $::env(ECO_OUT)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set cell_limit $::env(ECO_CELL_LIMIT)

source flow/scan.tcl

# libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# routed base and its extracted parasitics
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
set report [open $out.rpt w]

proc note {line} {
  puts $line
  puts $::report $line
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER)} [$master getName]]}
}

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation]]
  }
  return $cells
}

proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master ""
}

# worst setup and hold, in ps, of one mode at both corners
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

# Names of the synthesized netlist escape no brackets, the database's names do.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} { return $name }
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ ""} $name
}

proc fail {message} {
  close $::report
  error "summary eco: $message"
}

# the base's cells, which this change and every later round count against
set base [logic_cells]
set file [open $out.base_cells.tsv w]
dict for {name record} $base {
  puts $file [join [list $name [lindex $record 0] {*}[lindex $record 1]] \t]
}
close $file
report_slacks "base"

# The clock tree is frozen, so no step may size or swap its buffers and clock gates.
set tree_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend tree_cells [$inst getName]
      break
    }
  }
}
set_dont_touch [get_cells $tree_cells]

remove_fillers
global_route -start_incremental

# logic patch: new nets, cells and registers, then the changed endpoints
source $patch

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    cell {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { fail "no cell $name in the base" }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { fail "no port $name" }
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} { fail "reference $reference has no net" }
  return $net
}

set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
}

# New registers are scan flops from the start, the scan twin of the synthesized flop.
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master_name pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    fail "new register $name is a $master_name, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
  lappend new_flops $inst
}

set reconnected {}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { fail "no endpoint $name in the base" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  lappend reconnected [$old getName]
}
note "patch: [llength $eco_cells] cells and [llength $new_flops] registers added, [llength $eco_reconnect] endpoints reconnected"

# Cells of the base left without loads are removed, and so in turn are their drivers.
proc loads_of {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set candidates [lsort -unique $reconnected]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads_of $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|TIE)} [$master getName]]} continue
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend next [$input getName]
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    odb::dbNet_destroy $net
  }
  set candidates [lsort -unique $next]
}
note "dead cells removed: [llength $removed]"
set file [open $out.removed.tsv w]
puts $file "cell\tmaster"
foreach record $removed { puts $file [join $record \t] }
close $file

# New cells start at the mean place of the base cells that they connect to, and of new cells
# already placed, then only they are legalised.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} { lappend found $cell }
    }
  }
  return $found
}

set added_names {}
foreach inst $added { dict set added_names [$inst getName] 1 }
set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} { dict set placed [$inst getName] 1 }
}
for {set pass 0} {$pass < 20} {incr pass} {
  set progress 0
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach cell [neighbours $inst] {
      if {![dict exists $placed [$cell getName]]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    incr progress
  }
  if {$progress == 0} break
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} { fail "[$inst getName] has no placed neighbour" }
}

set statuses {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
  if {[dict exists $added_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Each new flop takes the nearest leaf net of the ungated core clock. Some nets named as leaves
# drive only clock gates and the next buffer level, and their edge comes about 35 ps ahead of every
# register's, so a leaf must already clock a flop.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} { incr flops }
  }
  if {$flops == 0} continue
  lappend leaves [list $net {*}[[$driver getInst] getLocation]]
}
proc nearest_leaf {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each new flop goes into the core_clk chain of its nearest base scan flop, just ahead of it:
# the new flop takes that flop's scan input and drives it.
set chain_of {}
set intent {}
set chain ""
set file [open $base_intent]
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
  if {[dict exists $added_names [$inst getName]]} continue
  set name [plain_name [$inst getName]]
  if {[dict exists $chain_of $name] && [dict get $chain_of $name] < 16} {
    lappend scan_flops [list $inst {*}[$inst getLocation]]
  }
}

set stitch [open $out.new_flops.tsv w]
puts $stitch "flop\tx_um\ty_um\tclock_leaf\tchain\tahead_of"
set dbu [$block getDbUnitsPerMicron]
foreach flop $new_flops {
  set leaf [nearest_leaf $flop]
  [$flop findITerm CLK] connect $leaf

  # The nearest flop on the same leaf shares its clock edge, which keeps the new scan link free
  # of skew at FF.
  lassign [$flop getLocation] x y
  set target ""
  set best_distance ""
  foreach same_leaf {1 0} {
    foreach record $scan_flops {
      lassign $record inst flop_x flop_y
      if {$same_leaf && [[$inst findITerm CLK] getNet] ne $leaf} continue
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$target eq "" || $distance < $best_distance} {
        set target $inst
        set best_distance $distance
      }
    }
    if {$target ne ""} break
  }
  set scan_in [[$target findITerm SI] getNet]
  [$target findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$target findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$target findITerm SE] getNet]

  set target_name [plain_name [$target getName]]
  set chain [dict get $chain_of $target_name]
  set order [dict get $intent $chain]
  set position [lsearch -exact $order $target_name]
  dict set intent $chain [linsert $order $position [plain_name [$flop getName]]]
  dict set chain_of [plain_name [$flop getName]] $chain
  puts $stitch [join [list [plain_name [$flop getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$leaf getName] $chain $target_name] \t]
}
close $stitch

set file [open $out.scan_intent.txt w]
puts $file "# scan chains of the routed base with the functional ECO's flops: a chain line, then its flops from scan_in on"
dict for {chain order} $intent {
  puts $file "chain $chain [llength $order]"
  foreach name $order { puts $file "  $name" }
}
close $file
set lengths {}
dict for {chain order} $intent {
  if {$chain < 16} { lappend lengths [llength $order] }
}
note "core_clk chains after the change: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# New nets have no parasitics until they are routed, which reads hold on them pessimistically.
report_slacks "after the patch"

# Repair reaches only the new paths: every base cell, and every net that no new cell touches, is
# held.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $added_names [$inst getName]]} continue
  if {[$inst isDoNotTouch] || [is_physical [$inst getMaster]]} continue
  lappend held_cells [$inst getName]
}
set open_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set open_nets [$net getName] 1 }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $open_nets [$net getName]]} continue
  lappend held_nets [$net getName]
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
note "repair held to the new paths: [dict size $open_nets] nets free, [llength $held_cells] base cells held"

set before_repair [logic_cells]
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
report_slacks "after setup repair"

# Hold on the new paths is padded with the kit's delay cells, which the platform bars elsewhere.
set before_hold [logic_cells]
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
read_sdc constraints/haboob_shift.sdc
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
read_sdc constraints/haboob_func.sdc
set_dont_use $delay_cells
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || [dict exists $before_hold [$inst getName]]} continue
  lappend pads $inst
}
note "hold cells added: [llength $pads]"
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
report_slacks "before routing"

# Only new cells are legalised, every other cell locked.
set free {}
set free_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $base [$inst getName]] && ![$master isBlock] && ![is_physical $master]} {
    lappend free $inst
    dict set free_names [$inst getName] 1
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
  if {[dict exists $free_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

set moved {}
dict for {name record} $base {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [lindex $record 1]} { lappend moved $name }
}
if {[llength $moved] > 0} { fail "base cells moved: [lrange $moved 0 9]" }

# nets of new cells and of reconnected pins are routed again
set nets {}
foreach inst $free {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach name [lsort -unique $reconnected] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set nets $name $net }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets routed again: [dict size $nets]"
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

# touched cells against the base, by kind
set added_count 0
set resized 0
set swapped 0
set moved_count 0
set removed_count 0
set now [logic_cells]
set by_kind {}
dict for {name record} $now {
  if {![dict exists $base $name]} {
    incr added_count
    dict incr by_kind "added [footprint [lindex $record 0]]"
    continue
  }
  lassign [dict get $base $name] master location
  if {$master ne [lindex $record 0]} {
    if {[footprint $master] eq [footprint [lindex $record 0]]} { incr swapped } else { incr resized }
  } elseif {$location ne [lindex $record 1]} {
    incr moved_count
  }
}
dict for {name record} $base {
  if {![dict exists $now $name]} {
    incr removed_count
    dict incr by_kind "removed [footprint [lindex $record 0]]"
  }
}
set file [open $out.added.tsv w]
puts $file "cell\tmaster"
dict for {name record} $now {
  if {![dict exists $base $name]} { puts $file [join [list $name [lindex $record 0]] \t] }
}
close $file
set touched [expr {$added_count + $resized + $swapped + $moved_count + $removed_count}]
note [format "touched cells: %d added, %d resized, %d threshold swaps, %d moved, %d removed, %d in all = %.2f%% of %d base cells (limit %d)" \
  $added_count $resized $swapped $moved_count $removed_count $touched [expr {100.0 * $touched / [dict size $base]}] \
  [dict size $base] $cell_limit]
foreach kind [lsort [dict keys $by_kind]] {
  note "  $kind: [dict get $by_kind $kind]"
}
if {$touched > $cell_limit} {
  close $report
  error "summary eco: the change touches $touched cells, over the limit of $cell_limit"
}

set logic 0
set slvt 0
dict for {name record} $now {
  incr logic
  if {[string match *_ASAP7_75t_SL [lindex $record 0]]} { incr slvt }
}
note [format "slvt share: %.2f%% (%d of %d cells), cap 32%%" [expr {100.0 * $slvt / $logic}] $slvt $logic]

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

# clock arrival of each new flop against the flops it exchanges data with
set skew $out.skew.rpt
file delete $skew
foreach corner {slow fast} {
  foreach flop $new_flops {
    set name [$flop getName]
    report_checks -to [get_pins $name/D] -path_delay min -corner $corner -format full_clock_expanded >> $skew
    report_checks -from [get_pins $name/CLK] -path_delay min -corner $corner -format full_clock_expanded >> $skew
  }
}
close $report
