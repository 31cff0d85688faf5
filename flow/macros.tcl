set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# x on the site grid, y on 2.16 um steps (rows and M4 tracks both)
set site_width 0.054
set step 2.16
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc put_macro {inst x y orient dbu} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

# Each pair faces its pin edges (left edge at R0) across a channel: MY on the west, R0 on the east.
proc put_pair {pair x y channel site_width dbu} {
  lassign $pair west east
  set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  put_macro $west $x $y MY $dbu
  set x [snap_up [expr {$x + $width + $channel}] $site_width]
  put_macro $east $x $y R0 $dbu
  return [expr {$x + $width}]
}

set west_band 25.0
set value_channel 10.0
set key_channel 8.0

# Back-to-back value macros keep the M4 spacing rule (24 nm) between their edge pins; abutted on the
# site grid they stood 20 nm apart and the router flagged the pins.
set back_gap 0.03

# south row: the value banks from the west band on, either two macros a bank in pairs back to back
# or one wide macro a bank with its pin channel on its west side
set values [macros_of $block fakeram_256x128]
set wide_values [macros_of $block fakeram7_256x256]
if {[llength $values] > 0} {
  if {[llength $values] % 2} { error "macros: expected value macros in pairs, found [llength $values]" }
  set x [snap_up [expr {$core_x0 + $west_band}] $site_width]
  foreach {first second} $values {
    set x [snap_up [expr {[put_pair [list $first $second] $x $core_y0 $value_channel $site_width $dbu] + $back_gap}] $site_width]
  }
} elseif {[llength $wide_values] > 0} {
  set bank_channel 12.0
  set x [snap_up [expr {$core_x0 + $west_band}] $site_width]
  foreach macro $wide_values {
    put_macro $macro $x $core_y0 R0 $dbu
    set x [expr {$x + [[$macro getMaster] getWidth] / double($dbu)}]
    if {$macro ne [lindex $wide_values end]} { set x [snap_up [expr {$x + $bank_channel}] $site_width] }
  }
} else {
  error "macros: no value macro found"
}
set value_east $x

# north row: the key queues in peer order, mirrored pairs spread from the west band to the east
# edge, with gaps between pairs for the north pins
set keys [macros_of $block fakeregfile_64x64]
if {[llength $keys] < 4 || [llength $keys] % 2} { error "macros: expected key queues in pairs, found [llength $keys]" }
set pairs [expr {[llength $keys] / 2}]
set key_width [expr {[[[lindex $keys 0] getMaster] getWidth] / double($dbu)}]
set key_height [expr {[[[lindex $keys 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $key_width + $key_channel}]
set span [expr {$core_x1 - 5.0 - ($core_x0 + $west_band)}]
set gap [expr {($span - $pairs * $pair_width) / double($pairs - 1)}]
if {$gap < 3.0} { error "macros: the core is too narrow for the key queue row (gap [format %.2f $gap] um)" }
set y [snap_down [expr {$core_y1 - $key_height}] $step]
set pair 0
foreach {first second} $keys {
  set start [snap_up [expr {$core_x0 + $west_band + $pair * ($pair_width + $gap)}] $site_width]
  put_pair [list $first $second] $start $y $key_channel $site_width $dbu
  incr pair
}

puts [format "macros: value row %.2f to %.2f um, key row at y %.2f with %.2f um gaps" \
  [expr {$core_x0 + $west_band}] $value_east $y $gap]
