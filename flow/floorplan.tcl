set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set macro_rows 0
set row_height 0.27
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    set macro_rows [expr {$macro_rows + int(ceil(([$master getHeight] / double($dbu) + 4.0) / $row_height))}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# one buffer for each port that switches
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk ring_clk scan_mode}} {
    incr ports
  }
}
set buffer_area [expr {$ports * [master_area $port_buffer $dbu]}]

# taps 25 um apart on alternate rows, and end caps at both ends of each row and beside each macro
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $buffer_area + $macro_area) / $target}]
for {set pass 0} {$pass < 4} {incr pass} {
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$width / $aspect}]
  set taps [expr {($height / $row_height) * ($width / 50.0 + 2) + $macro_rows}]
  set core_area [expr {($cell_area + $buffer_area + $macro_area + $taps * $tap_area) / $target}]
}

# The clock tree, repair and hold buffers grow the cells after this estimate, so the frozen
# outline is sized from the routed base's own area when the settings give it.
if {[info exists ::env(ROUTED_AREA_UM2)] && $::env(ROUTED_AREA_UM2) ne ""} {
  set core_area [expr {$::env(ROUTED_AREA_UM2) / $target}]
}

# width on the site grid, height on whole 2.16 um steps so macros sit on rows and M4 tracks
set site_width 0.054
set step 2.16
set width [expr {sqrt($core_area * $aspect)}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($core_area / $width / $step) * $step}]
set margin $step
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "core sizing: cells %.1f um2, port buffers %.1f, macros %.1f, taps %.0f (%.1f um2)" \
  $cell_area $buffer_area $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "core sizing: %.3f x %.3f um, utilisation %.3f" $width $height \
  [expr {($cell_area + $buffer_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
