set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# pins evenly from one end of a span to the other
proc spread {names layer edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch -- $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::pins_die_x1 $along] }
      north { set location [list $along $::pins_die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
set ::pins_die_x1 $die_x1
set ::pins_die_y1 $die_y1

# west edge, top down: credit return, index, peer, slot, control, then values in bit order
set west [concat {cr_valid} [bits cr_peer 0 3] [bits cr_count 0 6] \
  [bits in_data 0 31] [bits in_peer 0 3] [bits in_slot 0 5] {in_valid in_last in_ready} \
  [bits in_data 32 287]]
spread [lreverse $west] M4 west [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# east edge, top down: control, index, then the sixteen lanes in order
set east [concat {out_valid out_last out_ready} [bits out_data 0 287]]
spread [lreverse $east] M4 east [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# north edge, in the gaps between the key queue pairs
set keys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  lappend keys [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set keys [lsort -real -index 0 $keys]
if {[llength $keys] < 4 || [llength $keys] % 2} { error "pins: expected key queues in pairs, found [llength $keys]" }
set gaps {}
for {set pair 0} {$pair < [llength $keys] / 2 - 1} {incr pair} {
  set west_edge [lindex $keys [expr {2 * $pair + 1}] 1]
  set east_edge [lindex $keys [expr {2 * $pair + 2}] 0]
  lappend gaps [list [expr {$west_edge + 0.5}] [expr {$east_edge - 0.5}]]
}
set north [list \
  [concat [bits scan_in 0 3] [bits scan_out 0 3]] \
  [concat [bits scan_in 4 7] [bits scan_out 4 7]] \
  {scan_en scan_mode core_rst_n} \
  {core_clk} \
  [concat {ring_clk ring_rst_n ring_in_valid} [bits ring_in_data 0 7]] \
  [concat {ring_out_valid} [bits ring_out_data 0 7] {scan_in[16] scan_out[16]}] \
  [concat [bits scan_in 8 15] [bits scan_out 8 15]]]
# With fewer gaps than groups, core_clk keeps the middle gap to itself, so that the tree starts above
# the select, and on each side the two neighbouring groups with the fewest pins share a gap.
proc merge_groups {groups count} {
  while {[llength $groups] > $count} {
    set best 0
    for {set index 1} {$index < [llength $groups] - 1} {incr index} {
      if {[llength [concat {*}[lrange $groups $index [expr {$index + 1}]]]] <
          [llength [concat {*}[lrange $groups $best [expr {$best + 1}]]]]} {
        set best $index
      }
    }
    set groups [lreplace $groups $best [expr {$best + 1}] [concat {*}[lrange $groups $best [expr {$best + 1}]]]]
  }
  return $groups
}
if {[llength $gaps] < 3} { error "pins: [llength $gaps] gaps between the key queue pairs" }
if {[llength $north] > [llength $gaps]} {
  set clock [lsearch -exact $north {core_clk}]
  set middle [expr {([llength $gaps] - 1) / 2}]
  set north [concat [merge_groups [lrange $north 0 [expr {$clock - 1}]] $middle] [list {core_clk}] \
    [merge_groups [lrange $north [expr {$clock + 1}] end] [expr {[llength $gaps] - $middle - 1}]]]
}
foreach names $north gap $gaps {
  spread $names M5 north {*}$gap
}
