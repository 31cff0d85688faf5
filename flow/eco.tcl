set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set base_cells $::env(ECO_BASE_CELLS)
set out $::env(ECO_DIR)
set period $::env(CORE_PERIOD_PS)

# libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# routed start and its extracted parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
read_db $start_db
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc constraints/haboob_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

set block [ord::get_db_block]
set report [open $out/7_eco_round.rpt w]

proc note {line} {
  puts $line
  puts $::report $line
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER)} [$master getName]]}
}

# worst setup and hold of the loaded constraints at each corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set slacks $corner setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set slacks $corner hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $slacks
}

proc report_slacks {label slacks} {
  dict for {corner values} $slacks {
    note [format "%s %s: setup wns %.1f ps, hold wns %.1f ps" $label $corner \
      [dict get $values setup] [dict get $values hold]]
  }
}

proc failing {slacks kind} {
  dict for {corner values} $slacks {
    if {[dict get $values $kind] < 0} { return 1 }
  }
  return 0
}

# every standard cell of the start, with its master and place
set start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  dict set start [$inst getName] [list [$master getName] [$inst getLocation]]
}

# The limit counts every change since the frozen base, the functional change included.
set base {}
set file [open $base_cells]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master x y
  dict set base $name [list $master [list $x $y]]
}
close $file
set cells [dict size $base]
set limit [expr {int(floor(0.04 * $cells))}]

# The shift constraints are checked for hold only: their 10 ns period leaves setup far in hand.
set func_slacks [corner_slacks]
report_slacks "base func at $period ps" $func_slacks
read_sdc constraints/haboob_shift.sdc
set shift_slacks [corner_slacks]
report_slacks "base shift" $shift_slacks
read_sdc constraints/haboob_func.sdc

# Spare cells are held, used or free, so that a round never sizes, swaps or removes one.
set spares {}
set file [open $::env(ECO_SPARES)]
gets $file
while {[gets $file line] >= 0} {
  lappend spares [lindex [split $line \t] 0]
}
close $file
if {[llength $spares] == 0} { error "no spare cells listed in $::env(ECO_SPARES)" }
set_dont_touch [get_cells $spares]
note "spare cells held: [llength $spares]"

set repair_setup [failing $func_slacks setup]
set repair_hold [expr {[failing $func_slacks hold] || [failing $shift_slacks hold]}]

if {$repair_setup || $repair_hold} {
  remove_fillers
  global_route -start_incremental

  # No cell is moved and no cone rebuilt, so the clock tree and the logic stay as frozen:
  # setup repair only sizes cells and adds buffers.
  if {$repair_setup} {
    repair_timing -setup -skip_cell_moves -skip_last_gasp -skip_remap -skip_buffer_removal \
      -skip_placing_again -few_cells
  }

  # Hold is padded with the kit's delay cells, which the platform bars elsewhere.
  if {$repair_hold} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    if {[failing $func_slacks hold]} {
      repair_timing -hold -skip_cell_moves -skip_placing_again
    }
    if {[failing $shift_slacks hold]} {
      read_sdc constraints/haboob_shift.sdc
      repair_timing -hold -skip_cell_moves -skip_placing_again
      read_sdc constraints/haboob_func.sdc
    }
    set_dont_use $delay_cells
  }

  # new and resized cells
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $start $name] 0] ne [$master getName]} {
      lappend resized $inst
    }
  }

  # Only new and resized cells are legalised: every other cell is locked around the placer.
  set free [concat $added $resized]
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $free {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst $free {
    $inst setPlacementStatus PLACED
  }

  # cells that the placer had to shift
  set moved {}
  dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst in $resized} continue
    if {[$inst getLocation] ne [lindex $record 1]} { lappend moved $inst }
  }

  # Only the nets of touched cells lose their wires and are routed again.
  set nets {}
  foreach inst [concat $free $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  note "nets routed again: [dict size $nets]"
  global_route -end_incremental

  set route_args [list -output_drc $out/7_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rules again.
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  note "the base meets $period ps at both corners, so the round touches nothing"
}

# touched cells against the limit, antenna diodes included; over the limit the round stops here
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start $name] 0] ne [$master getName]} {
    lappend resized $name
  } elseif {[$inst getLocation] ne [lindex [dict get $start $name] 1]} {
    lappend moved $name
  }
}
set removed 0
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set touched [expr {[llength $added] + [llength $resized] + [llength $moved] + $removed}]
note [format "touched cells, this round: %d added, %d resized, %d moved, %d removed, %d in all" \
  [llength $added] [llength $resized] [llength $moved] $removed $touched]

set added 0
set resized 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set name [$inst getName]
  if {![dict exists $base $name]} {
    incr added
  } elseif {[lindex [dict get $base $name] 0] ne [$master getName]} {
    incr resized
  } elseif {[$inst getLocation] ne [lindex [dict get $base $name] 1]} {
    incr moved
  }
}
dict for {name record} $base {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set touched [expr {$added + $resized + $moved + $removed}]
note [format "touched cells, functional change and round against the base: %d added, %d resized, %d moved, %d removed, %d in all = %.2f%% of %d standard cells (limit 4%%, %d cells)" \
  $added $resized $moved $removed $touched [expr {100.0 * $touched / $cells}] $cells $limit]
if {$touched > $limit} {
  close $report
  error "eco: the changes touch $touched cells, over the limit of $limit"
}

# threshold mix after the round
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
note [format "slvt share: %.2f%% (%d of %d cells), cap 32%%" [expr {100.0 * $slvt / $logic}] $slvt $logic]

# results
write_db $out/7_eco.odb
write_def $out/7_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical $master]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/7_eco.v

# extraction of the round's layout, and its timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/7_eco.spef
}
report_slacks "eco func at $period ps" [corner_slacks]
read_sdc constraints/haboob_shift.sdc
report_slacks "eco shift" [corner_slacks]
close $report
