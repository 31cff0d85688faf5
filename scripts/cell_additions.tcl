set database $::env(CELL_DB)
set synthesis $::env(CELL_SYNTH)
set out_dir $::env(CELL_DIR)
set corner $::env(CELL_CORNER)
set parts [split $::env(CELL_PARTS) ,]

foreach file [list $database $synthesis] {
  if {![file exists $file]} {
    puts "FAIL cell report: no file $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

proc is_hold {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc fail {text} {
  puts "FAIL cell report: $text"
  exit 1
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# cells added after synthesis, by the names that the flow's steps give
if {"cells" in $parts} {
  set synthesized [dict create]
  set netlist [open $synthesis]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+_ASAP7_75t_\w+|fake\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
      dict set synthesized $name $master
    }
  }
  close $netlist
  set synthesized_cells 0
  set synthesized_area 0.0
  foreach master [dict values $synthesized] {
    set master [[ord::get_db] findMaster $master]
    if {$master eq "NULL"} { fail "no LEF view of a synthesized cell" }
    if {[$master isBlock]} continue
    incr synthesized_cells
    set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$synthesized_cells == 0} { fail "no cell read from $synthesis" }

  set kinds {
    tap      {^TAP_}                       {tap cells}
    endcap   {^PHY_EDGE_ROW}               {end caps}
    tie      {}                            {tie cells}
    port     {^(input|output)\d+$}         {port buffers}
    clock    {^clkbuf_}                    {clock tree buffers}
    repair   {^rebuffer\d+$}               {repair buffers and inverters}
    slew     {^load_slew\d+$}              {slew repair buffers}
    remap    {^remap\d+$}                  {rebuilt logic}
    delay    {}                            {hold delay cells}
    holdbuf  {}                            {hold buffers}
    other    {}                            {other}
    decap    {}                            {decap cells}
    fill     {}                            {fill cells}
  }
  foreach {kind pattern label} $kinds {
    set count($kind) 0
    set used($kind) 0.0
  }
  set changed [dict create same 0 scan 0 threshold 0 size 0]
  set kept 0
  set kept_area 0.0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $synthesized $name]} {
      if {[[$inst getMaster] isBlock]} continue
      incr kept
      set kept_area [expr {$kept_area + [area $inst]}]
      set before [dict get $synthesized $name]
      if {$before eq $master} {
        dict incr changed same
      } elseif {[string match DFF* $before] && [string match SDF* $master]} {
        dict incr changed scan
      } elseif {[regsub {_[A-Z]+$} $before ""] eq [regsub {_[A-Z]+$} $master ""]} {
        dict incr changed threshold
      } else {
        dict incr changed size
      }
      continue
    }
    set type [[$inst getMaster] getType]
    if {[string match DECAP* $master]} {
      set kind decap
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $master]} {
      set kind fill
    } elseif {[string match CORE_TIE* $type]} {
      set kind tie
    } elseif {[is_hold $inst]} {
      set kind [expr {[string match HB* $master] ? "delay" : "holdbuf"}]
    } else {
      set kind other
      foreach {candidate pattern label} $kinds {
        if {$pattern ne "" && [regexp $pattern $name]} {
          set kind $candidate
          break
        }
      }
    }
    incr count($kind)
    set used($kind) [expr {$used($kind) + [area $inst]}]
  }

  puts [format "synthesized netlist: %d standard cells (%.1f um2) and %d macros" $synthesized_cells \
          $synthesized_area [expr {[dict size $synthesized] - $synthesized_cells}]]
  puts [format "kept %d standard cells, removed %d; of those kept %d unchanged, %d swapped to scan flops, %d changed threshold, %d resized" \
          $kept [expr {$synthesized_cells - $kept}] [dict get $changed same] [dict get $changed scan] \
          [dict get $changed threshold] [dict get $changed size]]
  set logic 0
  set logic_area 0.0
  foreach {kind pattern label} $kinds {
    puts [format "  %-30s %7d cells %9.1f um2" $label $count($kind) $used($kind)]
    if {$kind ni {tap endcap decap fill}} {
      incr logic $count($kind)
      set logic_area [expr {$logic_area + $used($kind)}]
    }
  }
  puts [format "added logic cells: %d (%.1f um2), %.1f%% of the synthesized cells; hold cells %d, %.1f%%" \
          $logic $logic_area [expr {100.0 * $logic / $synthesized_cells}] [expr {$count(delay) + $count(holdbuf)}] \
          [expr {100.0 * ($count(delay) + $count(holdbuf)) / $synthesized_cells}]]
  puts [format "placed standard cells without taps and fill: %d (%.1f um2)" [expr {$kept + $logic}] \
          [expr {$kept_area + $logic_area}]]
}

# Each hold cell is followed through repeaters to the pins that it pads. A chain of hold cells
# reaches the same pins, so the count per pin is the chain length.
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list "output port" [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
      continue
    }
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      set class "scan-in"
    } elseif {[$master isBlock]} {
      set class "SRAM input"
    } elseif {[$master isSequential] && $pin eq "D"} {
      set class "flop D"
    } else {
      set class "logic input"
    }
    lappend found [list $class "[plain [$inst getName]]/$pin"]
  }
  return [lsort -unique $found]
}

# A hold cell that reaches pins of several classes is counted once, under the first class of
# this list that it reaches.
set hold_classes {scan-in "SRAM input" "flop D" "output port" "logic input"}

if {"hold" in $parts} {
  foreach class $hold_classes {
    set cells($class,delay) 0
    set cells($class,buffer) 0
    set mixed($class) 0
  }
  set reached [dict create]
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr hold_cells
    set type [expr {[string match HB* [[$inst getMaster] getName]] ? "delay" : "buffer"}]
    set found [sinks [[$inst findITerm Y] getNet]]
    if {$found eq ""} { fail "hold cell [$inst getName] drives nothing" }
    set reached_classes [lsort -unique [lmap item $found { lindex $item 0 }]]
    foreach class $hold_classes {
      if {$class in $reached_classes} break
    }
    incr cells($class,$type)
    if {[llength $reached_classes] > 1} { incr mixed($class) }
    foreach item $found { dict lappend reached [lindex $item 1] [list [lindex $item 0] $type] }
  }
  if {$hold_cells == 0} { fail "no hold cell (hold*) in $database" }

  puts "hold cells by the pins that they pad: $hold_cells cells"
  foreach class $hold_classes {
    set pins 0
    set padding 0
    set longest 0
    dict for {pin list} $reached {
      if {[lindex $list 0 0] ne $class} continue
      incr pins
      incr padding [llength $list]
      set longest [expr {max($longest, [llength $list])}]
    }
    puts [format "  %-12s %5d delay cells %5d buffers (%d also reach other pins), %5d pins padded, %.2f cells a pin, at most %d" \
            $class $cells($class,delay) $cells($class,buffer) $mixed($class) $pins \
            [expr {$pins ? double($padding) / $pins : 0}] $longest]
  }
}

# scan chain links, from the QN of one scan flop to the SI of the next
# the cell that feeds a leaf driver's clock input
proc leaf_parent {leaf} {
  set pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
  set net [[$leaf findITerm $pin] getNet]
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  [driver_of $net] getInst
}

if {"links" in $parts} {
  foreach lib $::env(CELL_LIBS) { read_liberty $lib }
  set ::clock_tree_built 1
  read_sdc $::env(CELL_SDC)
  if {[file exists $::env(CELL_SPEF)]} {
    read_spef $::env(CELL_SPEF)
    set parasitics "extracted"
  } else {
    # a database before routing is timed as the flow's repairs saw it
    source flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }

  set links [dict create]
  set heads 0
  set others 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set holds 0
    set repeaters 0
    set launch ""
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        incr heads
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[is_repeater $cell]} {
        if {[is_hold $cell]} { incr holds } else { incr repeaters }
        set net [[$cell findITerm A] getNet]
        continue
      }
      if {[string match SDF* [[$cell getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
        set launch $cell
      } else {
        incr others
      }
      break
    }
    if {$launch eq ""} continue
    lassign [$launch getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set leaves {}
    set parents {}
    foreach flop [list $launch $inst] {
      set leaf [[driver_of [[$flop findITerm CLK] getNet]] getInst]
      lappend leaves [plain [$leaf getName]]
      lappend parents [leaf_parent $leaf]
    }
    if {[lindex $leaves 0] eq [lindex $leaves 1]} {
      set relation "same leaf"
    } elseif {[lindex $parents 0] eq [lindex $parents 1]} {
      set relation "sibling leaves"
    } else {
      set relation "distant leaves"
    }
    dict set links [plain [$inst getName]]/SI [list $launch $inst $holds $repeaters $distance {*}$leaves $relation]
  }
  if {[dict size $links] == 0} { fail "no scan chain link found" }
  puts "scan links at $corner, $parasitics: [dict size $links] links, $heads chain heads, $others SI pins driven otherwise"

  # hold check of every link at this corner
  set pins [lmap pin [dict keys $links] { get_pins $pin }]
  set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
  set table [open [file join $out_dir links_$corner.tsv] w]
  puts $table [join {capture launch hold_cells repeaters distance_um launch_leaf capture_leaf relation
    launch_clock_early capture_clock_early capture_clock_late crpr hold_time clock_to_qn hold_cell_delay
    data_arrival slack} \t]
  set rows 0
  set groups [dict create]
  set leaf_drivers [dict create]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $links $pin]} continue
    lassign [dict get $links $pin] launch capture holds repeaters distance launch_leaf capture_leaf relation
    set launch_clock [get_property [sta::db_to_sta_pin [$launch findITerm CLK]] arrival_min_rise]
    set capture_clock [get_property [sta::db_to_sta_pin [$capture findITerm CLK]] arrival_min_rise]
    set points [get_property $end points]
    set hold_delay 0.0
    set previous ""
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^hold\d+/Y$} $name] && $previous ne ""} {
        set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
      }
      set previous [get_property $point arrival]
    }
    set clock_to_qn [expr {[get_property [lindex $points 0] arrival] - $launch_clock}]
    set capture_late [sta::time_sta_ui [$end target_clk_arrival]]
    set crpr [sta::time_sta_ui [$end crpr]]
    set hold_time [sta::time_sta_ui [$end margin]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set slack [get_property $end slack]
    set row [list $pin [plain [$launch getName]] $holds $repeaters $distance $launch_leaf $capture_leaf \
      [string map {" " _} $relation]]
    foreach value [list $launch_clock $capture_clock $capture_late $crpr $hold_time $clock_to_qn $hold_delay \
                     $arrival $slack] {
      lappend row [format %.2f $value]
    }
    puts $table [join $row \t]
    incr rows

    # skew between the early arrivals, and as the hold check takes it
    set figures [list $distance [expr {$capture_clock - $launch_clock}] \
      [expr {$capture_late + $crpr - $launch_clock}] $hold_time $clock_to_qn \
      [expr {$arrival - $launch_clock - $hold_delay}] $hold_delay $slack]
    set leaf [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "other leaf"}]
    set padding [expr {$holds > 0 ? "padded" : "direct"}]
    set groups_of_link [list $padding $leaf "$leaf, $padding"]
    if {$leaf ne "same leaf"} { lappend groups_of_link $relation "$relation, $padding" }
    foreach group $groups_of_link {
      dict lappend groups $group $figures
    }
    dict set leaf_drivers $launch_leaf 1
  }
  close $table
  if {$rows != [dict size $links]} { fail "$rows of [dict size $links] links have a hold check" }

  # medians by group, in um and ps
  puts "scan links at $corner: [dict size $leaf_drivers] leaf drivers launch into the links, medians in um and ps"
  puts [format "  %-24s %6s %8s %8s %8s %8s %8s %8s %8s %8s" group links distance skew "hold skew" \
          "SI hold" "CLK->QN" "no cells" "cells" slack]
  foreach group {padded direct "same leaf" "other leaf" "sibling leaves" "distant leaves" "same leaf, padded"
                 "other leaf, padded" "sibling leaves, padded" "distant leaves, padded"} {
    if {![dict exists $groups $group]} continue
    set members [dict get $groups $group]
    set line [format "  %-24s %6d" $group [llength $members]]
    for {set column 0} {$column < 8} {incr column} {
      append line [format " %8.2f" [median [lmap member $members { lindex $member $column }]]]
    }
    puts $line
  }
  puts "scan links at $corner: table in [file join $out_dir links_$corner.tsv]"
}


# Each hold cell is given the worst hold path through its output in each mode, and is classed by
# that path in the mode where the path is tighter. Every mode is timed in a session of its own, as
# at sign-off, because with a scene a mode in one session the port budgets count from another
# reference register, and the port paths moved by 0.4 ps.
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\..*$} $name "" unit
  return $unit
}

proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[get_property $start is_port]} { return "input port" }
  if {[get_property $finish is_port]} { return "output port" }
  set launch [get_cells -of_objects $start]
  set capture [get_cells -of_objects $finish]
  set pin [get_property $finish lib_pin_name]
  if {$pin eq "SI" && [get_property $launch is_sequential]} { return "scan link" }
  if {[get_property $capture is_memory]} { return "macro input" }
  if {[get_property $launch is_memory]} { return "macro output" }
  if {[$end check_role] ne "hold"} { return "[$end check_role] check" }
  if {[string match ICG* [get_property $capture ref_name]]} { return "clock gate enable" }
  if {[get_property $launch is_sequential] && [get_property $capture is_sequential]} {
    return "register to register"
  }
  return "[get_property $launch ref_name] to [get_property $capture ref_name]/$pin"
}

proc hold_type {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] ? "delay" : "buffer"}
}

set path_columns {cell master type class startpoint endpoint launch_unit capture_unit slack cell_delay}

if {"paths" in $parts} {
  set mode $::env(CELL_MODE)
  set spef $::env(CELL_SPEF)
  if {![file exists $spef]} { fail "no parasitics $spef for the hold paths" }
  if {"links" ni $parts} {
    foreach lib $::env(CELL_LIBS) { read_liberty $lib }
    read_spef $spef
  }
  set ::clock_tree_built 1

  # the mode's constraints replace any read for the links
  set_mode $mode
  read_sdc constraints/haboob_$mode.sdc

  set table [open [file join $out_dir hold_paths_${corner}_$mode.tsv] w]
  puts $table [join $path_columns \t]
  set hold_cells 0
  set untimed 0
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr hold_cells
    set name [plain [$inst getName]]
    set worst ""
    foreach end [find_timing_paths -path_delay min -through [get_pins $name/Y] -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set row [list $name [[$inst getMaster] getName] [hold_type $inst]]
    if {$worst eq ""} {
      incr untimed
      puts $table [join [concat $row {none - - - - - -}] \t]
      continue
    }

    # delay of this cell on the path
    set cell_delay 0.0
    set previous ""
    foreach point [get_property $worst points] {
      if {[get_full_name [get_property $point pin]] eq "$name/Y" && $previous ne ""} {
        set cell_delay [expr {[get_property $point arrival] - $previous}]
      }
      set previous [get_property $point arrival]
    }

    set start [get_property $worst startpoint]
    set finish [get_property $worst endpoint]
    lappend row [path_class $worst] [get_full_name $start] [get_full_name $finish] [unit_of $start] \
      [unit_of $finish] [format %.2f [get_property $worst slack]] [format %.2f $cell_delay]
    puts $table [join $row \t]
  }
  close $table
  if {$hold_cells == 0} { fail "no hold cell (hold*) in $database" }
  puts "hold paths at $corner in $mode, extracted parasitics: $hold_cells cells, $untimed without a hold path in this mode"

  # The session of the last mode classes every cell by its tightest path over the modes' tables.
  # A tie goes to the earlier mode.
  set modes $::env(CELL_MODES)
  if {$mode eq [lindex $modes end]} {
    set paths [dict create]
    foreach other $modes {
      set file [file join $out_dir hold_paths_${corner}_$other.tsv]
      if {![file exists $file]} { fail "no hold path table $file of mode $other" }
      set input [open $file]
      gets $input header
      if {$header ne [join $path_columns \t]} { fail "$file has other columns" }
      while {[gets $input line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $path_columns]} { fail "unparsed line in $file: $line" }
        dict set paths [lindex $fields 0] $other $fields
      }
      close $input
    }
    if {[dict size $paths] != $hold_cells} {
      fail "the mode tables hold [dict size $paths] cells, the database $hold_cells"
    }

    set table [open [file join $out_dir hold_paths_$corner.tsv] w]
    set header [list {*}[lrange $path_columns 0 3] mode {*}[lrange $path_columns 4 end]]
    foreach other $modes { lappend header ${other}_class ${other}_slack }
    puts $table [join $header \t]
    set untraced {}
    set rows [dict create]
    foreach inst [$block getInsts] {
      if {![is_hold $inst]} continue
      set name [plain [$inst getName]]
      set tightest ""
      set by_mode {}
      foreach other $modes {
        if {![dict exists $paths $name $other]} { fail "no row of $name in the table of mode $other" }
        set fields [dict get $paths $name $other]
        lassign $fields - - - class - - - - slack
        lappend by_mode $class $slack
        if {$class eq "none"} continue
        if {$tightest eq "" || $slack < [lindex [dict get $paths $name $tightest] 8]} { set tightest $other }
      }
      if {$tightest eq ""} {
        lappend untraced $name
        puts $table [join [list $name [[$inst getMaster] getName] [hold_type $inst] untraced - - - - - - - {*}$by_mode] \t]
        continue
      }
      set fields [dict get $paths $name $tightest]
      lassign $fields - - type class - - launch capture slack
      puts $table [join [list {*}[lrange $fields 0 3] $tightest {*}[lrange $fields 4 end] {*}$by_mode] \t]
      dict lappend rows $class [list $type $tightest $launch $capture $slack]
    }
    close $table

    # classes, then register to register by capture unit
    puts "hold paths at $corner, tightest of modes $modes: $hold_cells cells, [llength $untraced] untraced"
    puts [format "  %-24s %6s %6s %6s %17s %9s %9s" class delay buffer total "tighter in [lindex $modes end]" \
            "worst ps" "median ps"]
    foreach class [lsort [dict keys $rows]] {
      set members [dict get $rows $class]
      set delay [llength [lsearch -all -index 0 $members delay]]
      set last [llength [lsearch -all -index 1 $members [lindex $modes end]]]
      set slacks [lmap member $members { lindex $member 4 }]
      puts [format "  %-24s %6d %6d %6d %17d %9.2f %9.2f" $class $delay [expr {[llength $members] - $delay}] \
              [llength $members] $last [tcl::mathfunc::min {*}$slacks] [median $slacks]]
    }
    if {[dict exists $rows "register to register"]} {
      set captures [dict create]
      foreach member [dict get $rows "register to register"] {
        lassign $member type - launch capture
        dict lappend captures $capture [list $type $launch]
      }
      puts "hold paths at $corner, register to register by capture unit"
      puts [format "  %-20s %6s %6s %6s  %s" "capture unit" delay buffer same "other launch units"]
      foreach capture [lsort -dictionary [dict keys $captures]] {
        set members [dict get $captures $capture]
        set delay [llength [lsearch -all -index 0 $members delay]]
        set launches [dict create]
        foreach member $members {
          if {[lindex $member 1] ne $capture} { dict incr launches [lindex $member 1] }
        }
        set same [expr {[llength $members] - [tcl::mathop::+ 0 {*}[dict values $launches]]}]
        set others [lmap launch [lsort -dictionary [dict keys $launches]] { list $launch [dict get $launches $launch] }]
        puts [format "  %-20s %6d %6d %6d  %s" $capture $delay [expr {[llength $members] - $delay}] $same \
                [join [lmap other $others { join $other " " }] ", "]]
      }
    }
    puts "hold paths at $corner: table in [file join $out_dir hold_paths_$corner.tsv]"
    if {[llength $untraced] > 0} {
      fail "[llength $untraced] hold cells have no hold path in any mode: [lrange $untraced 0 9]"
    }
  }
}
