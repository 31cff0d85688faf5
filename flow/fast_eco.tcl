set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set base_cells $::env(ECO_BASE_CELLS)
set out $::env(ECO_OUT)
set period $::env(CORE_PERIOD_PS)
set steps $::env(ECO_STEPS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

# libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# routed database of the round before and its extracted parasitics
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
proc mode_slacks {mode} {
  read_sdc constraints/haboob_$mode.sdc
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set slacks $corner setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set slacks $corner tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    dict set slacks $corner hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  read_sdc constraints/haboob_func.sdc
  return $slacks
}

proc report_slacks {label} {
  set all {}
  foreach mode {func shift} {
    set slacks [mode_slacks $mode]
    dict set all $mode $slacks
    dict for {corner values} $slacks {
      note [format "%s, %s %s: setup wns %.1f tns %.1f, hold wns %.1f (ps)" $label $mode $corner \
        [dict get $values setup] [dict get $values tns] [dict get $values hold]]
    }
  }
  return $all
}

# worst func setup at SS and worst hold at FF over both modes
proc summary {slacks} {
  set setup [dict get $slacks func slow setup]
  set hold [expr {min([dict get $slacks func fast hold], [dict get $slacks shift fast hold], \
    [dict get $slacks func slow hold], [dict get $slacks shift slow hold])}]
  list $setup $hold
}

# cells of the base, which every round counts its changes against
if {![file exists $base_cells]} {
  set file [open $base_cells w]
  dict for {name record} [logic_cells] {
    puts $file [join [list $name [lindex $record 0] {*}[lindex $record 1]] \t]
  }
  close $file
}
set base {}
set file [open $base_cells]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master x y
  dict set base $name [list $master [list $x $y]]
}
close $file
set limit [expr {int(floor(0.04 * [dict size $base]))}]

set start [logic_cells]
set before [report_slacks "start at $period ps"]
lassign [summary $before] start_setup start_hold
set slvt_flop [get_lib_cells */SDFHx1_ASAP7_75t_SL]
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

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
note "clock tree cells held: [llength $tree_cells]"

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

remove_fillers
global_route -start_incremental

# Hold cells on pins that also end long paths cost those paths their delay. They are taken out,
# and the hold step below pads the short paths again where setup has room.
if {"hold_branch" in $steps} {
  set critical {}
  set sinks [open $out.hold_removed.tsv w]
  puts $sinks "cell\tmaster\tsetup_slack_ps\tloads"
  foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack >= 10.0} continue
    lappend critical $inst
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    puts $sinks [join [list [$inst getName] [[$inst getMaster] getName] [format %.1f $slack] [join $loads " "]] \t]
  }
  close $sinks
  if {[llength $critical] > 0} {
    remove_buffers {*}$critical
  }
  note "hold branch: [llength $critical] hold cells with under 10 ps of setup slack removed"
  report_slacks "after hold branch"
}

# Threshold swaps keep footprint and pins, so a swapped cell is neither moved nor routed again.
# Flops may take the SLVT scan flop of the same size here, which the base's repair did not use.
if {"vt_swap" in $steps} {
  set_opt_config -area_per_period 20
  unset_dont_use $slvt_flop
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
  report_slacks "after threshold swaps"
}

# What the swap step leaves on a failing path is swapped path by path, worst endpoint first.
proc slvt_twin {master} {
  if {![string match *_ASAP7_75t_L $master]} { return "" }
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
  if {[string match SDF* $twin] && $twin ne "SDFHx1_ASAP7_75t_SL"} { return "" }
  if {[regexp {^(ICG|DFF)} $twin]} { return "" }
  set cells [get_lib_cells -quiet */$twin]
  if {[llength $cells] == 0} { return "" }
  return [lindex $cells 0]
}

if {"path_swap" in $steps} {
  set swapped 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_margin]
    set pass_swaps 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} continue
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        replace_cell [get_cells [$inst getName]] $twin
        incr pass_swaps
      }
    }
    incr swapped $pass_swaps
    if {$pass_swaps == 0} break
  }
  note "path swaps: $swapped cells on paths under $setup_margin ps swapped to SLVT"
  report_slacks "after path swaps"
}

# sizing and buffering where a path has no LVT cell left
if {"size" in $steps} {
  set_opt_config -area_per_period 30
  repair_timing -setup -sequence size -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  report_slacks "after sizing"
}
if {"buffer" in $steps} {
  repair_timing -setup -sequence buffer -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  report_slacks "after buffering"
}
set_dont_use $slvt_flop

# Hold is padded with the kit's delay cells, which the platform bars elsewhere. The repair pads
# only loads whose setup slack covers the delay.
set padded_before [logic_cells]
if {"hold" in $steps} {
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  read_sdc constraints/haboob_shift.sdc
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  read_sdc constraints/haboob_func.sdc
  set_dont_use $delay_cells
  set pads [open $out.hold_added.tsv w]
  puts $pads "cell\tmaster\tloads"
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $padded_before [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    puts $pads [join [list [$inst getName] [$master getName] [join $loads " "]] \t]
    incr count
  }
  close $pads
  note "hold step: $count cells added"
}

# The round is judged before any wire is routed again.
set judged [report_slacks "before routing"]
lassign [summary $judged] end_setup end_hold
note [format "setup target %.1f ps at SS %s, worst %.1f ps" $setup_margin \
  [expr {$end_setup >= $setup_margin ? "met" : "missed"}] $end_setup]
if {$end_setup <= $start_setup && $start_setup < 0} {
  close $report
  error "eco: the round does not raise the worst setup slack ($start_setup to $end_setup ps)"
}
if {$end_hold < 0} {
  close $report
  error "eco: the round leaves hold failing ($end_hold ps)"
}

# Only new cells and cells of another footprint are legalised: every other cell is locked.
set added {}
set refooted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[footprint [lindex [dict get $start $name] 0]] ne [footprint [$master getName]]} {
    lappend refooted $inst
  }
}
set free [concat $added $refooted]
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

set moved {}
dict for {name record} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [lindex $record 1]} { lappend moved $inst }
}

# Nets of new, refooted and moved cells lose their wires and are routed again.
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
note "nets routed again: [dict size $nets] of new, refooted or moved cells, and those the repair changed"
global_route -end_incremental

set route_args [list -output_drc $out.drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rules again.
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  close $report
  error "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect

# touched cells of this round and of all rounds against the base, antenna diodes included
proc changes {reference} {
  set added 0
  set resized 0
  set swapped 0
  set moved 0
  set removed 0
  set now [logic_cells]
  dict for {name record} $now {
    if {![dict exists $reference $name]} {
      incr added
      continue
    }
    lassign [dict get $reference $name] master location
    if {$master ne [lindex $record 0]} {
      if {[footprint $master] eq [footprint [lindex $record 0]]} { incr swapped } else { incr resized }
    } elseif {$location ne [lindex $record 1]} {
      incr moved
    }
  }
  dict for {name record} $reference {
    if {![dict exists $now $name]} { incr removed }
  }
  list $added $resized $swapped $moved $removed
}

proc note_changes {label reference} {
  lassign [changes $reference] added resized swapped moved removed
  set touched [expr {$added + $resized + $swapped + $moved + $removed}]
  note [format "touched cells, %s: %d added, %d resized, %d threshold swaps, %d moved, %d removed, %d in all = %.2f%% of %d base cells (limit 4%%, %d cells)" \
    $label $added $resized $swapped $moved $removed $touched [expr {100.0 * $touched / [dict size $::base]}] \
    [dict size $::base] $::limit]
  return $touched
}
note_changes "this round" $start
set touched [note_changes "all rounds" $base]
if {$touched > $limit} {
  close $report
  error "eco: the rounds touch $touched cells, over the limit of $limit"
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
write_db $out.odb
write_def $out.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical $master]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out.v

# extraction of the round's layout, and its timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}
report_slacks "after routing and extraction"
close $report
