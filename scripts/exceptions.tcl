set database $::env(EXCEPTION_DB)
set sdc $::env(EXCEPTION_SDC)
set table $::env(EXCEPTION_TABLE)
set mode [string map {haboob_ ""} [file rootname [file tail $sdc]]]

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    puts "FAIL exceptions: no file $file"
    exit 1
  }
}
read_db $database
foreach lib $::env(EXCEPTION_LIBS) { read_liberty $lib }

# The layout tool reads the top file of an SDC command by command, with no line number, so the
# line of such a command is looked up in the file.
proc line_of {file command} {
  set first [lindex [split $command \n] 0]
  set number 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    incr number
    if {[string first $first $line] >= 0} break
  }
  close $handle
  return $number
}

# Each exception and case setting is recorded with its evaluated objects and its line, so the
# table follows the constraints as they are read in this mode.
set recorded {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
                 set_disable_timing set_case_analysis} {
  rename $command sdc_$command
  proc $command {args} [format {
    set frame [info frame -1]
    if {[dict exists $frame file]} {
      set where "[file tail [dict get $frame file]]:[dict get $frame line]"
    } else {
      set where "[file tail $::sdc]:[line_of $::sdc [dict get $frame cmd]]"
    }
    lappend ::recorded [list %1$s $where $args]
    uplevel 1 [list sdc_%1$s {*}$args]
  } $command]
}
set ::clock_tree_built 1
read_sdc $sdc

proc names {objects} {
  set found {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} { set name [get_name $object] }
    lappend found $name
  }
  if {[llength $found] > 4} {
    return "[llength $found] objects, [lindex [lsort -dictionary $found] 0] ..."
  }
  return [join $found " "]
}

proc endpoints {side selection} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# endpoints by kind, for a dict of endpoint pins
proc kinds {found} {
  set count [dict create D 0 SI 0 macro 0 port 0 other 0]
  dict for {name pin} $found {
    if {[get_property $pin is_port]} {
      dict incr count port
    } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict incr count macro
    } elseif {[get_name $pin] in {D SI}} {
      dict incr count [get_name $pin]
    } else {
      dict incr count other
    }
  }
  set text {}
  dict for {kind number} $count {
    if {$number > 0} { lappend text "$number $kind" }
  }
  return [join $text ", "]
}

# register, latch, clock gate and macro inputs and output ports that a net reaches through
# combinational cells, read from the database alone
proc netlist_reach {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set found [$bterm getName] "" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]" $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# nets that start the trace, for a list of ports, pins or instances
proc start_nets {objects} {
  set nets {}
  foreach object $objects {
    if {![catch {sta::sta_to_db_port $object} port]} {
      lappend nets [$port getNet]
      continue
    }
    if {![catch {sta::sta_to_db_pin $object} pin]} {
      lappend nets [$pin getNet]
      continue
    }
    set inst [sta::sta_to_db_inst $object]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}

# timed endpoints of the mode
set timed [dict merge [endpoints max {}] [endpoints min {}]]
if {[dict size $timed] == 0} {
  puts "FAIL exceptions: no timed endpoint in mode $mode"
  exit 1
}
puts "mode $mode: [dict size $timed] timed endpoints ([kinds $timed])"

set output [open $table w]
puts $output "mode\tline\tcommand\tside\tobjects\tendpoints\tby_netlist\tpaths_left"
set covered 0
set distinct [dict create]
set exceptions 0
foreach item $recorded {
  lassign $item command where arguments
  if {$command eq "set_case_analysis"} {
    lassign $arguments value pins
    puts "case $where: [names $pins] = $value"
    puts $output "$mode\t$where\t$command\t\t[names $pins] = $value\t\t\t"
    continue
  }
  incr exceptions

  # selection and the side that the exception acts on
  set selection {}
  set described ""
  set sides {max min}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        set objects [lindex $arguments [incr index]]
        lappend selection $word $objects
        append described " $word {[names $objects]}"
        continue
      }
      {^-hold$} { set sides min }
      {^-setup$} { set sides max }
    }
    append described " $word"
  }
  switch -- $command {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_false_path {}
    default {
      puts "FAIL exceptions: $where $command is not expanded by this script"
      exit 1
    }
  }

  # A cut side has no paths left to list, so its endpoints are taken from the other side of the
  # same selection, which the paired bound keeps timed.
  set left ""
  if {$command eq "set_false_path"} {
    if {[llength $sides] != 1} {
      puts "FAIL exceptions: $where cuts both sides, so no path is left to list its endpoints"
      exit 1
    }
    set left [dict size [endpoints $sides $selection]]
    set found [endpoints [expr {$sides eq "min" ? "max" : "min"}] $selection]
  } else {
    set found [endpoints $sides $selection]
  }

  # the same endpoints from the netlist, for a list of starts or of end pins
  set by_netlist ""
  if {[dict exists $selection -from] && ![dict exists $selection -through]} {
    set reach [netlist_reach [start_nets [dict get $selection -from]]]
    set by_netlist [dict size $reach]
    if {[dict exists $selection -to]} {
      set clocks [names [dict get $selection -to]]
      set by_netlist 0
      dict for {pin inst} $reach {
        if {$inst eq ""} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set clock [get_property [sta::db_to_sta_pin $clock_pin] clocks]
        if {$clock ne "" && [get_name $clock] in $clocks} { incr by_netlist }
      }
    }
  } elseif {[dict exists $selection -to] && ![dict exists $selection -through]} {
    set by_netlist [llength [dict get $selection -to]]
  }

  set count [dict size $found]
  incr covered $count
  dict for {pin unused} $found { dict set distinct $pin 1 }
  set line "exception $where: $command$described covers $count endpoints ([kinds $found]), $by_netlist by the netlist"
  if {$left ne ""} { append line ", $left $sides paths left" }
  puts $line
  if {$count <= 8} { puts "  [lsort [dict keys $found]]" }
  puts $output "$mode\t$where\t$command\t$sides\t[string trim $described]\t$count\t$by_netlist\t$left"
}
close $output

puts [format "mode %s: %d exception endpoints over %d exceptions, %d distinct, of %d timed endpoints" \
        $mode $covered $exceptions [dict size $distinct] [dict size $timed]]
