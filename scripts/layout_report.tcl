proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design [setting CHECK_DESIGN ""]
set parts [split [setting CHECK_PARTS "utilisation,slvt,clock,timing"] ,]
set utilisation_target [setting CHECK_UTILISATION_PCT 54]
set utilisation_margin [setting CHECK_UTILISATION_MARGIN_PCT 2]
set slvt_limit [setting CHECK_SLVT_PCT 28]
set period_ps [setting CHECK_PERIOD_PS 1025.6]
set cell_limit [setting CHECK_FAILING_CELLS 1000]
set leaf_fanout [setting CHECK_LEAF_FANOUT 100]
set table [setting CHECK_TABLE ""]
set failures 0

proc verdict {pass label figure} {
  if {$pass} {
    puts "PASS $label: $figure"
  } else {
    puts "FAIL $label: $figure"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} { exit 1 }
  exit 0
}

# design
if {![file exists $design]} {
  verdict 0 "layout report" "no database or DEF at '$design'"
  finish
}
if {[string match *.def $design]} {
  foreach lef [setting CHECK_LEFS ""] { read_lef $lef }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER)} [$master getName]]}
}

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|CKBUF|HB)\w*_ASAP7_75t_\w+$} [$master getName]
}

proc is_clock_gate {master} {
  regexp {^ICG} [$master getName]
}

proc plain {name} {
  string map {\\ ""} $name
}

proc unit_of {name} {
  if {[regexp {^([^./]+)\.} [plain $name] -> unit]} { return $unit }
  return ""
}

# utilisation of cells, taps and macros over the core
if {"utilisation" in $parts} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  verdict [expr {abs($percent - $utilisation_target) <= $utilisation_margin}] utilisation \
    [format "%.2f%% (%.0f of %.0f um2), target %s%% +- %s" $percent $used $core_area $utilisation_target $utilisation_margin]
}

# threshold mix of the standard cells
if {"slvt" in $parts} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set percent [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict [expr {$cells > 0 && $percent <= $slvt_limit}] "slvt share" \
    [format "%.2f%% (%d of %d cells), limit %s%%" $percent $slvt $cells $slvt_limit]
}

# Clock sinks and the widest net of each clock network, through repeaters and clock gates. A net
# that still drives a large share of its sinks directly means that no tree was built.
proc clock_network {port} {
  set block [ord::get_db_block]
  set sinks {}
  set widest 0
  set buffers 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_clock_gate $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $sinks $widest $buffers]
}

# registers that take a port through repeaters only, or drive one so
proc port_registers {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set nets [list [$bterm getNet]]
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      }
    }
  } else {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[[$driver getMaster] isSequential]} {
        lappend found $driver
        break
      }
      if {![is_repeater [$driver getMaster]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $found
}

set clock_ports {core_clk ring_clk}
set trees_built 1
if {"clock" in $parts || "timing" in $parts} {
  foreach port $clock_ports {
    lassign [clock_network $port] sinks widest buffers
    set tree($port) [list $sinks $widest $buffers]
    if {$widest > $leaf_fanout || $buffers == 0} { set trees_built 0 }
  }
}

# timing at the slow corner
if {"clock" in $parts || "timing" in $parts} {
  foreach lib [setting CHECK_LIBS ""] { read_liberty $lib }
  source [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 setRC.tcl]
  set ::clock_tree_built $trees_built
  set ::env(CORE_PERIOD_PS) $period_ps
  read_sdc [setting CHECK_SDC constraints/haboob_func.sdc]
  estimate_parasitics -placement
}

if {"clock" in $parts} {
  set table_file ""
  if {$table ne ""} {
    set table_file [open $table w]
    puts $table_file "clock\tregister\tport\tlatency_ps\tfrom_mean_ps"
  }
  foreach port $clock_ports {
    lassign $tree($port) sinks widest buffers
    if {$widest > $leaf_fanout || $buffers == 0} {
      verdict 0 "clock $port" "no tree built ($buffers buffers, a net drives $widest clock pins, at most $leaf_fanout after a tree)"
      continue
    }
    set latencies {}
    set register_latency [dict create]
    foreach iterm $sinks {
      set pin [sta::db_to_sta_pin $iterm]
      if {$pin eq "NULL" || $pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      lappend latencies $arrival
      dict set register_latency [[$iterm getInst] getName] $arrival
    }
    set count [llength $latencies]
    if {$count == 0} {
      verdict 0 "clock $port" "no clock arrival at its [llength $sinks] sinks"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts [format "clock %s: %d sinks, %d tree cells, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $port $count $buffers $low $high $mean [expr {$high - $low}]]

    # port registers against the mean latency of their clock
    set worst 0.0
    set worst_name ""
    set registers 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} continue
      if {[string match scan_* $name] || [string match *_rst_n $name]} continue
      foreach inst [port_registers $name] {
        if {![dict exists $register_latency [$inst getName]]} continue
        set latency [dict get $register_latency [$inst getName]]
        set offset [expr {$latency - $mean}]
        incr registers
        if {$table_file ne ""} {
          puts $table_file [format "%s\t%s\t%s\t%.1f\t%.1f" $port [plain [$inst getName]] $name $latency $offset]
        }
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name "[plain [$inst getName]] ($name)"
        }
      }
    }
    puts [format "clock %s: %d port registers, largest offset from the mean %+.1f ps at %s" $port $registers $worst $worst_name]
    verdict [expr {$registers > 0}] "clock $port" \
      [format "skew %.1f ps, insertion delay %.1f ps, port registers within %.1f ps of the mean" \
         [expr {$high - $low}] $mean [expr {abs($worst)}]]
  }
  if {$table_file ne ""} { close $table_file }
}

# cells in the fanin cones of the endpoints that fail setup, counted by unit
if {"timing" in $parts} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 \
              -group_path_count 1000000 -endpoint_path_count 1]
  set worst 0.0
  set total 0.0
  set cone [dict create]
  set seen_nets [dict create]
  set units [dict create]

  # Synthesis keeps names on registers only, so a gate without a unit prefix is counted with the
  # unit of the first failing endpoint whose cone reaches it.
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
      set end_unit "(ports)"
      set pending [list [[$block findBTerm [get_full_name $pin]] getNet]]
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set end_unit [unit_of [$inst getName]]
      if {$end_unit eq ""} { set end_unit "(top)" }
      if {![dict exists $cone [$inst getName]]} {
        dict set cone [$inst getName] 1
        dict incr units $end_unit
      }
      set pending [list [$iterm getNet]]
    }

    # back through the logic to the launching registers, macros and ports
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL" || [dict exists $seen_nets [$net getId]]} continue
      dict set seen_nets [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $cone $name]} continue
        dict set cone $name 1
        set unit [unit_of $name]
        dict incr units [expr {$unit eq "" ? $end_unit : $unit}]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [is_clock_gate $master]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
      }
    }
  }

  set count [dict size $cone]
  puts [format "setup at %s ps: %d failing endpoints, worst slack %.1f ps, total %.1f ps" \
          $period_ps [llength $ends] $worst $total]
  foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts [format "  %-24s %6d cells" $unit $cells]
  }
  set basis [expr {$trees_built ? "propagated clocks" : "ideal clocks, no tree yet"}]
  verdict [expr {$count < $cell_limit}] "failing cones" \
    "$count cells on [llength $ends] endpoints failing at $period_ps ps ($basis), limit under $cell_limit"
}

finish
