set start_db $::env(METAL_START_DB)
set start_spef $::env(METAL_START_SPEF)
set spare_table $::env(METAL_SPARES)
set out $::env(METAL_OUT)

source flow/scan.tcl

# libraries at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# routed power revision with its spares, and its extracted parasitics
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
  error "metal eco: $message"
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ ""} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { fail "no cell $name" }
  return $inst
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

# every cell of the start, fill included, with its master, place and orientation
proc cell_table {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start [cell_table]
report_slacks "start"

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

# spare cells by cluster and kind
set spares {}
set spare_cluster {}
set file [open $spare_table]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master kind cluster x y
  set insts {}
  if {[dict exists $spares $cluster $kind]} { set insts [dict get $spares $cluster $kind] }
  dict set spares $cluster $kind [concat $insts [list [find_inst $name]]]
  dict set spare_cluster $name $cluster
}
close $file

# The terminator's write enable is end_delay[2]. Its nets of either polarity are those behind the
# flop's QN through repeaters.
set end_flop [find_inst {u_egress.end_delay[2]$_DFF_P_}]
set end_low [[$end_flop findITerm QN] getNet]
set end_nets {}
set end_n_nets {}
proc follow_repeaters {net true} {
  if {$true} { dict set ::end_nets [$net getName] $net } else { dict set ::end_n_nets [$net getName] $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {![is_repeater $cell]} continue
    set next [[$cell findITerm Y] getNet]
    if {$next eq "NULL"} continue
    set invert [regexp {^(INV|CKINV)} [[$cell getMaster] getName]]
    follow_repeaters $next [expr {$true ^ $invert}]
  }
}
follow_repeaters $end_low 0
if {[dict size $end_nets] == 0} { fail "no net carries end_delay[2] in true polarity" }

# The egress core reset is the other input of the gate ahead of end_delay[2], beside end_delay[1].
set previous_low [[[find_inst {u_egress.end_delay[1]$_DFF_P_}] findITerm QN] getNet]
set gate [[driver_of [[$end_flop findITerm D] getNet]] getInst]
if {![string match NOR2* [[$gate getMaster] getName]]} { fail "end_delay[2] is not fed by a NOR2" }
set reset ""
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[$iterm getNet] ne $previous_low} { set reset [$iterm getNet] }
}
if {$reset eq ""} { fail "no reset beside end_delay[1]" }
note "anchors: end_delay\[2\] on [dict size $end_nets] nets and its inverse on [dict size $end_n_nets], reset [$reset getName]"

# Bits 40:33 of the written element are lane 0's result bits 8:1 masked by end_delay[2]. Each of
# their gates takes the result's inverse and end_delay[2] in one OR group, as the complement of
# result & !end, so replacing that pair of pins by the complement of the new field value, with the
# end pin tied low, gives the store and the output bypass the terminator's sequence number.
proc pin_group {iterm} {
  set name [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(NOR|OR)\d} $master]} { return all }
  if {[regexp {^OAI?\d} $master]} { return [string index $name 0] }
  return ""
}
set bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  set result_flop [find_inst "g_lane\[0\].u_lane.out_value\[[expr {$bit + 1}]\]\$_DFF_P_"]
  set result_low [[$result_flop findITerm QN] getNet]
  set uses {}
  foreach iterm [$result_low getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set cell [$iterm getInst]
    set end_pin ""
    foreach other [$cell getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $end_nets [[$other getNet] getName]]} {
        if {$end_pin ne ""} { fail "[$cell getName] takes end_delay\[2\] twice" }
        set end_pin $other
      }
    }
    if {$end_pin eq ""} { fail "[$cell getName] reads result bit [expr {$bit + 1}] without end_delay\[2\]" }
    set group [pin_group $iterm]
    if {$group eq "" || $group ne [pin_group $end_pin]} {
      fail "[$cell getName] does not take result bit [expr {$bit + 1}] and end_delay\[2\] in one OR group"
    }
    lappend uses $iterm $end_pin
  }
  if {[llength $uses] != 4} { fail "result bit [expr {$bit + 1}] has [expr {[llength $uses] / 2}] masked uses, 2 expected" }
  lappend bits [list $result_low $uses]
}

# the four clusters nearest the masked gates, two bits each
set xs {}
set ys {}
foreach record $bits {
  foreach {iterm end_pin} [lindex $record 1] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set ranked {}
dict for {cluster kinds} $spares {
  lassign [[lindex [dict get $kinds tie_low] 0] getLocation] x y
  lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $cluster]
}
set chosen [lmap record [lrange [lsort -integer -index 0 $ranked] 0 3] { lindex $record 1 }]
note [format "masked gates centred at (%.1f, %.1f) um; clusters used: %s" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $chosen]

global_route -start_incremental

set changed_nets {}
set used {}
# A spare is free while every input but its clock and scan pins sits on a tie-low net.
proc spare {cluster kind index} {
  set inst [lindex [dict get $::spares $cluster $kind] $index]
  if {$inst eq ""} { fail "cluster $cluster has no $kind number $index" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      fail "spare [$inst getName] is not free: pin [[$iterm getMTerm] getName] is in use"
    }
  }
  $inst setDoNotTouch 0
  dict set ::used [$inst getName] $kind
  return $inst
}
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::changed_nets $name 1
  return $net
}

# The flop's own QN is too weak for the eight new loads of the inverse, so each polarity is taken
# from the net of its strongest repeater.
proc drive_of {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} { return 0 }
  set size 1
  regexp {x(\d+)} [[[$driver getInst] getMaster] getName] -> size
  return $size
}
proc strongest {nets} {
  set best ""
  foreach net $nets {
    if {$best eq "" || [drive_of $net] > [drive_of $best] ||
        ([drive_of $net] == [drive_of $best] && [llength [$net getITerms]] < [llength [$best getITerms]])} {
      set best $net
    }
  }
  if {[drive_of $best] == 0} { fail "no repeater drives [$best getName]" }
  return $best
}
set end [strongest [dict values $end_nets]]
set end_n [strongest [dict values $end_n_nets]]
note "end_delay\[2\] taken from [$end getName] ([[[[driver_of $end] getInst] getMaster] getName]), its inverse from\
  [$end_n getName] ([[[[driver_of $end_n] getInst] getMaster] getName])"

# The count is kept true in the flops, so QN gives its inverse n. The carry is kept as its inverse
# u, from u0 = !end_delay[2] on: u(k+1) = u(k) | n(k), and the next bit is !reset & (n(k) xor
# u(k)), a NOR2 of the reset and the bits' XNOR. The new field value's complement is
# end ? n(k) : !result(k). Even bits use the cluster's XNOR2, a NOR2, the AO22 and the OR2, odd
# bits its two inverters, the XOR2, two NOR2 and the three NAND2.
set carry $end_n
set file [open $out.mapping.tsv w]
puts $file "bit\tfunction\tcell\tmaster"
for {set bit 0} {$bit < 8} {incr bit} {
  set cluster [lindex $chosen [expr {$bit / 2}]]
  set tie [[[lindex [dict get $spares $cluster tie_low] 0] findITerm L] getNet]
  lassign [lindex $bits $bit] result_low uses
  set flop [spare $cluster flop [expr {$bit % 2}]]
  set count_low [[$flop findITerm QN] getNet]
  set next [new_net metal_sequence_next_$bit]
  set field_low [new_net metal_sequence_field_$bit]
  set mapped {}
  if {$bit % 2 == 0} {
    set sum [new_net metal_sequence_sum_$bit]
    set xnor [spare $cluster xnor2 0]
    wire $xnor A $count_low
    wire $xnor B $carry
    wire $xnor Y $sum
    set clear [spare $cluster nor2 0]
    wire $clear A $reset
    wire $clear B $sum
    wire $clear Y $next
    set select [spare $cluster ao22 0]
    wire $select A1 $end
    wire $select A2 $count_low
    wire $select B1 $end_n
    wire $select B2 $result_low
    wire $select Y $field_low
    lappend mapped sum $xnor clear $clear select $select
    if {$bit < 7} {
      set carry_next [new_net metal_sequence_carry_[expr {$bit + 1}]]
      set chain [spare $cluster or2 0]
      wire $chain A $carry
      wire $chain B $count_low
      wire $chain Y $carry_next
      lappend mapped carry $chain
      set carry $carry_next
    }
  } else {
    set carry_high [new_net metal_sequence_carry_high_$bit]
    set invert [spare $cluster inv 0]
    wire $invert A $carry
    wire $invert Y $carry_high
    set sum [new_net metal_sequence_sum_$bit]
    set xor [spare $cluster xor2 0]
    wire $xor A $count_low
    wire $xor B $carry_high
    wire $xor Y $sum
    set clear [spare $cluster nor2 1]
    wire $clear A $reset
    wire $clear B $sum
    wire $clear Y $next
    set term_count [new_net metal_sequence_term_count_$bit]
    set term_result [new_net metal_sequence_term_result_$bit]
    set nand_count [spare $cluster nand2 0]
    wire $nand_count A $end
    wire $nand_count B $count_low
    wire $nand_count Y $term_count
    set nand_result [spare $cluster nand2 1]
    wire $nand_result A $end_n
    wire $nand_result B $result_low
    wire $nand_result Y $term_result
    set select [spare $cluster nand2 2]
    wire $select A $term_count
    wire $select B $term_result
    wire $select Y $field_low
    lappend mapped carry_inverse $invert sum $xor clear $clear term_count $nand_count term_result $nand_result \
      select $select
    if {$bit < 7} {
      set carry_low [new_net metal_sequence_carry_low_[expr {$bit + 1}]]
      set carry_next [new_net metal_sequence_carry_[expr {$bit + 1}]]
      set chain [spare $cluster nor2 2]
      wire $chain A $carry
      wire $chain B $count_low
      wire $chain Y $carry_low
      set restore [spare $cluster inv 1]
      wire $restore A $carry_low
      wire $restore Y $carry_next
      lappend mapped carry_inverse $chain carry $restore
      set carry $carry_next
    }
  }
  wire $flop D $next
  lappend mapped count $flop

  foreach {iterm end_pin} $uses {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $field_low
    wire [$end_pin getInst] [[$end_pin getMTerm] getName] $tie
  }
  foreach {function inst} $mapped {
    puts $file [join [list [expr {$bit + 33}] $function [$inst getName] [[$inst getMaster] getName]] \t]
  }
}
close $file
dict for {name kind} $used { [$block findInst $name] setDoNotTouch 1 }
note "spares used: [dict size $used] of [dict size $spare_cluster] in [llength $chosen] clusters"

# only the changed nets are routed again, and fill stays where it was
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets routed: [dict size $changed_nets]"
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} { fail "nets are left unrouted" }
global_connect

# Antenna diodes would be new cells, so a violation here stops the change.
if {[check_antennas]} { fail "antenna violations on the rerouted nets" }

set now [cell_table]
set differ {}
dict for {name record} $start {
  if {![dict exists $now $name] || [dict get $now $name] ne $record} { lappend differ $name }
}
dict for {name record} $now {
  if {![dict exists $start $name]} { lappend differ $name }
}
if {[llength $differ] > 0} { fail "cells added, removed, resized or moved: [lrange $differ 0 9]" }
note "cells added, removed, resized or moved: none of [dict size $start], fill included"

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
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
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

# The new paths are those through the new nets. A pin's slack also covers old paths through the
# unchanged pins of the masked gates, so the paths themselves are searched.
set paths $out.paths.rpt
file delete $paths
set new_nets [get_nets metal_sequence_*]
if {[llength $new_nets] == 0} { fail "no new net to time" }
set count_flops {}
set count_outputs {}
set scan_loads {}
dict for {name kind} $used {
  if {$kind ne "flop"} continue
  lappend count_flops $name
  set output [[$block findInst $name] findITerm QN]
  lappend count_outputs [sta::db_to_sta_pin $output]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend scan_loads [sta::db_to_sta_pin $iterm] }
  }
}
if {[llength $scan_loads] != [llength $count_flops]} { fail "the count flops have [llength $scan_loads] scan loads" }

proc path_text {end} {
  format "%.1f ps, %s to %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}
foreach mode {func shift} {
  read_sdc constraints/haboob_$mode.sdc
  foreach corner {slow fast} kind {max min} check {setup hold} {
    set ends [find_timing_paths -through $new_nets -path_delay $kind -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    set into_flops ""
    set into_others ""
    set endpoints {}
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      dict set endpoints $pin 1
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {$cell in $count_flops} {
        if {$into_flops eq ""} { set into_flops $end }
      } elseif {$into_others eq ""} {
        set into_others $end
      }
    }
    if {$into_flops eq "" || $into_others eq ""} { fail "no timed path through the new nets in $mode at the $corner corner" }
    note "new paths, $mode $corner: worst $check slack into the count flops [path_text $into_flops]"
    note "new paths, $mode $corner: worst $check slack into the store and output [path_text $into_others], [dict size $endpoints] ends in all"

    # The scan links from the count flops keep their pins but gained the new loads' wires.
    set links [find_timing_paths -through $count_outputs -to $scan_loads -path_delay $kind -corner $corner \
      -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $links] == 0} { fail "no timed scan link from the count flops in $mode at the $corner corner" }
    set endpoints {}
    foreach end $links { dict set endpoints [get_full_name [get_property $end endpoint]] 1 }
    note "count flop scan links, $mode $corner: worst $check slack [path_text [lindex $links 0]], [dict size $endpoints] ends"
    if {$mode eq "func"} {
      report_checks -through $new_nets -path_delay $kind -corner $corner -group_path_count 4 >> $paths
    }
  }
}
read_sdc constraints/haboob_func.sdc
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

# spares used and left, by cluster
set file [open $out.spares_used.tsv w]
puts $file "cluster\tused\tleft"
set regions {}
dict for {cluster kinds} $spares {
  set count 0
  set taken 0
  dict for {kind insts} $kinds {
    foreach inst $insts {
      incr count
      if {[dict exists $used [$inst getName]]} { incr taken }
    }
  }
  puts $file [join [list $cluster $taken [expr {$count - $taken}]] \t]
}
close $file
close $report
