set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set gate_table $::env(ECO_GATES)
set out $::env(ECO_OUT)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set cell_limit $::env(ECO_CELL_LIMIT)
set macro_hold_margin $::env(ECO_MACRO_HOLD_MARGIN_PS)

source flow/scan.tcl

# libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# routed summary revision and its extracted parasitics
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
  error "power eco: $message"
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

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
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

# Late arrival is the slow corner's and early arrival the fast corner's, in ps.
proc arrival {pin_name kind} {
  set pin [get_pins $pin_name]
  if {$kind eq "late"} { return [get_property $pin arrival_max_rise] }
  get_property $pin arrival_min_rise
}

set gates {}
set file [open $gate_table]
gets $file
while {[gets $file line] >= 0} {
  lappend gates [split $line \t]
}
close $file
if {[llength $gates] != 40} { fail "[llength $gates] gates in $gate_table, 40 expected" }

set start [logic_cells]
set file [open $out.start_cells.tsv w]
dict for {name record} $start {
  puts $file [join [list $name [lindex $record 0] {*}[lindex $record 1]] \t]
}
close $file
report_slacks "start"

# every clock sink's arrival before the change, to show which ones the gates move
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      if {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
      set pin [sta::db_to_sta_pin $iterm]
      lappend sinks "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]" \
        [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  return $sinks
}
set sinks_before [clock_sinks]
set file [open $out.summary_sinks.tsv w]
puts $file "sink\tslow_ps\tfast_ps"
foreach {name arrivals} $sinks_before {
  puts $file [join [list $name {*}$arrivals] \t]
}
close $file

# macro clock arrival before the change
set before {}
foreach row $gates {
  lassign $row gate macro clock_pin enable_pin
  set pin "$macro/$clock_pin"
  dict set before $pin [list [arrival $pin late] [arrival $pin early]]
}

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

# Every macro clock pin has a leaf buffer of its own. Its gate takes that buffer's place, input
# net and leaf net. ICGx5 is used because its clock pin (2.13 fF) loads the parent net as the
# buffer's input did (2.26 fF), so the other leaves of that parent keep their clock. The larger
# ICGx8DC drives the macro pin faster but takes 5.7 fF, which slowed six shared parents and moved
# 1,944 other sinks by up to 29 ps at SS. The enable is the net of the macro's own enable pin, and
# the test enable the scan enable net of the nearest scan flop.
set gate_master ICGx5_ASAP7_75t_L
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [list $inst {*}[$inst getLocation]]
  }
}
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance ""
  foreach record $::scan_flops {
    lassign $record inst flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  [$best findITerm SE] getNet
}

set added {}
set replaced {}
set changed_nets {}
set file [open $out.gates.tsv w]
puts $file "gate\tmacro_pin\tx_um\ty_um\treplaced_buffer\tclock_net\tleaf_net"
foreach row $gates {
  lassign $row gate_name macro_name clock_pin enable_pin
  set macro [$block findInst [db_name $macro_name]]
  if {$macro eq "NULL"} { fail "no macro $macro_name" }
  set leaf [[$macro findITerm $clock_pin] getNet]
  set enable [[$macro findITerm $enable_pin] getNet]
  if {$leaf eq "NULL" || $enable eq "NULL"} { fail "$macro_name/$clock_pin or its enable is unconnected" }

  set driver [driver_of $leaf]
  if {$driver eq ""} { fail "$macro_name/$clock_pin has no driver" }
  set buffer [$driver getInst]
  set loads [expr {[llength [$leaf getITerms]] - 1}]
  if {![string match BUF* [[$buffer getMaster] getName]] || $loads != 1 || [llength [$leaf getBTerms]] > 0} {
    fail "$macro_name/$clock_pin is not alone on a leaf buffer"
  }
  set parent ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }
  lassign [$buffer getLocation] x y
  set buffer_name [$buffer getName]
  lappend replaced [list $buffer_name [[$buffer getMaster] getName]]
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer

  set gate [odb::dbInst_create $block [$db findMaster $gate_master] [db_name $gate_name]]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  [$gate findITerm GCLK] connect $leaf
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect [nearest_scan_enable $x $y]
  lappend added $gate
  foreach net [list $parent $leaf $enable [[$gate findITerm SE] getNet]] {
    dict set changed_nets [$net getName] 1
  }
  puts $file [join [list $gate_name "$macro_name/$clock_pin" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $buffer_name [$parent getName] [$leaf getName]] \t]
}
close $file
note "gates added: [llength $added], each in place of its macro pin's leaf buffer"

# Equivalence holds scan_en low and cannot see the test enable's wiring, so each SE is traced
# here to the scan_en port through repeaters, with an even number of inversions.
foreach gate $added {
  set net [[$gate findITerm SE] getNet]
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} { fail "[$gate getName]/SE does not reach scan_en through repeaters" }
    if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { incr inversions }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
    fail "[$gate getName]/SE reaches [[lindex [$net getBTerms] 0] getName] through $inversions inversions"
  }
}
note "test enables of the gates traced to scan_en with even inversion"

# Only the gates are legalised, every other cell locked.
proc legalise {free_names} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
    if {[dict exists $free_names [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [[ord::get_db_block] findInst $name] setPlacementStatus $status
  }
}
set free_names {}
foreach inst $added { dict set free_names [$inst getName] 1 }
legalise $free_names
estimate_parasitics -placement
report_slacks "after the gates, estimated"
set_dont_touch [get_cells [lmap inst $added { $inst getName }]]

# Repair reaches only the gates' enable paths: every other cell, and every net that no gate
# touches, is held.
set open_nets {}
foreach inst $added {
  set net [[$inst findITerm ENA] getNet]
  dict set open_nets [$net getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [is_physical [$inst getMaster]] || [[$inst getMaster] isBlock]} continue
  lappend held_cells [$inst getName]
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $open_nets [$net getName]]} continue
  lappend held_nets [$net getName]
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
note "repair held to the enable paths: [dict size $open_nets] nets free, [llength $held_cells] cells held"

set before_repair [logic_cells]
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
set_dont_use $delay_cells
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
set repair_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || [dict exists $before_repair [$inst getName]]} continue
  lappend repair_cells $inst
  dict set free_names [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] 1 }
  }
}
note "repair cells added: [llength $repair_cells]"
report_slacks "before routing, estimated"

legalise $free_names
set moved {}
set replaced_names {}
foreach record $replaced { dict set replaced_names [lindex $record 0] 1 }
dict for {name record} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $replaced_names $name]} { fail "cell $name was removed" }
    continue
  }
  if {[$inst getLocation] ne [lindex $record 1]} { lappend moved $name }
}
if {[llength $moved] > 0} { fail "cells of the start moved: [lrange $moved 0 9]" }

# changed nets are routed again
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets routed again: [dict size $changed_nets]"
global_route -end_incremental

set route_args [list -output_drc $out.drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} { fail "nets are left unrouted" }

define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The macro clocks now arrive a few picoseconds later, most where eight gates share a parent net,
# and the estimate reads hold into the macro pins several picoseconds better than extraction
# does. So the macro input nets whose extracted hold at FF falls under the margin are opened to
# hold repair, with every other net and cell held, and only their nets are routed again.
extract_and_read $out.first.spef
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $macro_hold_margin} { dict set macro_nets [$net getName] 1 }
  }
}
note "macro input nets under $macro_hold_margin ps of hold after the first route: [dict size $macro_nets]"
if {[dict size $macro_nets] > 0} {
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [is_physical [$inst getMaster]] || [[$inst getMaster] isBlock]} continue
    lappend held_cells [$inst getName]
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $macro_nets [$net getName]]} continue
    lappend held_nets [$net getName]
  }
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  set before_macro_repair [logic_cells]
  global_route -start_incremental
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $macro_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  set_dont_use $delay_cells
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets $held_nets]
  set hold_nets {}
  set hold_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master] || [dict exists $before_macro_repair [$inst getName]]} continue
    lappend hold_cells $inst
    dict set free_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set hold_nets [$net getName] $net }
    }
  }
  note "hold cells added on macro inputs: [llength $hold_cells]"
  legalise $free_names
  dict for {name net} $hold_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  if {![design_is_routed]} { fail "nets are left unrouted after the hold repair" }
}

filler_placement $::env(FILL_CELLS)
global_connect

# touched cells against the start, by kind
set now [logic_cells]
set added_count 0
set resized 0
set swapped 0
set moved_count 0
set removed_count 0
set by_kind {}
dict for {name record} $now {
  if {![dict exists $start $name]} {
    incr added_count
    dict incr by_kind "added [footprint [lindex $record 0]]"
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [lindex $record 0]} {
    if {[footprint $master] eq [footprint [lindex $record 0]]} { incr swapped } else { incr resized }
  } elseif {$location ne [lindex $record 1]} {
    incr moved_count
  }
}
dict for {name record} $start {
  if {![dict exists $now $name]} {
    incr removed_count
    dict incr by_kind "removed [footprint [lindex $record 0]]"
  }
}
set touched [expr {$added_count + $resized + $swapped + $moved_count + $removed_count}]
note [format "touched cells: %d added, %d resized, %d threshold swaps, %d moved, %d removed, %d in all = %.2f%% of %d start cells (limit %d)" \
  $added_count $resized $swapped $moved_count $removed_count $touched [expr {100.0 * $touched / [dict size $start]}] \
  [dict size $start] $cell_limit]
foreach kind [lsort [dict keys $by_kind]] {
  note "  $kind: [dict get $by_kind $kind]"
}
if {$touched > $cell_limit} { error "power eco: the change touches $touched cells, over the limit of $cell_limit" }

set slvt 0
dict for {name record} $now {
  if {[string match *_ASAP7_75t_SL [lindex $record 0]]} { incr slvt }
}
note [format "slvt share: %.2f%% (%d of %d cells), cap 32%%" [expr {100.0 * $slvt / [dict size $now]}] $slvt [dict size $now]]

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

extract_and_read $out.spef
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

# macro clock arrival before and after, late at the slow corner and early at the fast one
set file [open $out.arrivals.tsv w]
puts $file "macro_pin\tslow_before_ps\tslow_after_ps\tfast_before_ps\tfast_after_ps"
set worst 0.0
foreach row $gates {
  lassign $row gate macro clock_pin enable_pin
  set pin "$macro/$clock_pin"
  lassign [dict get $before $pin] slow fast
  set slow_after [arrival $pin late]
  set fast_after [arrival $pin early]
  puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $pin $slow $slow_after $fast $fast_after]
  set worst [expr {max($worst, abs($slow_after - $slow))}]
}
close $file
note [format "macro clock arrival at the slow corner: largest change %.1f ps" $worst]

set sinks_after [clock_sinks]
set file [open $out.sinks.tsv w]
puts $file "sink\tslow_before_ps\tslow_after_ps\tfast_before_ps\tfast_after_ps"
set moved_sinks 0
set far_sinks 0
set largest 0.0
set largest_fast 0.0
foreach {name arrivals} $sinks_before {
  if {![dict exists $sinks_after $name] || [dict exists $before $name]} continue
  lassign $arrivals slow fast
  lassign [dict get $sinks_after $name] slow_after fast_after
  set change [expr {$slow_after - $slow}]
  if {abs($change) > 1.0} {
    puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $slow $slow_after $fast $fast_after]
  }
  if {abs($change) > 2.0} { incr moved_sinks }
  if {abs($change) > 5.0} { incr far_sinks }
  set largest [expr {max($largest, abs($change))}]
  set largest_fast [expr {max($largest_fast, abs($fast_after - $fast))}]
}
close $file
note [format "other clock sinks: %d of %d moved by more than 2 ps and %d by more than 5 ps at the slow corner, largest change %.1f ps slow, %.1f ps fast" \
  $moved_sinks [expr {[llength $sinks_before] / 2 - [dict size $before]}] $far_sinks $largest $largest_fast]

# worst enable path of each gate
set file $out.enable.rpt
file delete $file
foreach inst $added {
  report_checks -to [get_pins [$inst getName]/ENA] -path_delay max -corner slow >> $file
  report_checks -to [get_pins [$inst getName]/ENA] -path_delay min -corner fast >> $file
}
close $report
