set side $::env(VIEWS_SIDE)
set table $::env(VIEWS_TABLE)

# block: routed database and its parasitics
if {$side eq "block"} {
  if {![llength $::env(VIEWS_LIBS)]} { error "compare_views: VIEWS_LIBS names no library" }
  foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
} elseif {$side eq "model"} {
  # model: the block's cell alone in a top with the same ports
  foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
  read_liberty $::env(VIEWS_MODEL)
  set cell [lindex [get_lib_cells */haboob] 0]
  if {$cell eq ""} { error "compare_views: $::env(VIEWS_MODEL) holds no cell haboob" }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} { regexp {(\[\d+:\d+\])$} [$port bus_name] -> range }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set top [file join [file dirname $table] haboob_top.v]
  set file [open $top w]
  puts $file "module haboob_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  haboob u_block (\n[join $connections ,\n]\n  );\nendmodule"
  close $file
  read_verilog $top
  link_design haboob_top
} else {
  error "compare_views: VIEWS_SIDE must be block or model, not $side"
}

# The constraints are read as flow/handoff.tcl reads them, without the driving cell unless
# VIEWS_DRIVE asks for it. Port delays are left out and each port's clock is noted, so that every
# port is timed from zero below. This also keeps OpenSTA from replacing a delay that has a
# reference pin. On the model side the derates act on the model's delay arcs as they will at the
# level above, while its checks already hold the block's own.
set ::clock_tree_built 1
set port_clock {}
proc note_port_clock {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [get_ports [lindex $args end]] { dict set ::port_clock [get_full_name $port] $clock }
}
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command views_$command
}
switch $::env(VIEWS_DRIVE) {
  none { proc set_driving_cell {args} {} }
  constraints { proc set_driving_cell {args} { views_set_driving_cell {*}$args } }
  default { error "compare_views: VIEWS_DRIVE must be none or constraints" }
}
proc set_input_delay {args} { note_port_clock {*}$args }
proc set_output_delay {args} { note_port_clock {*}$args }
read_sdc constraints/haboob_func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename views_$command $command
}
if {![dict size $port_clock]} { error "compare_views: the constraints give no port a clock" }

# Uncertainty is left to the level above, as in the model.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load $::env(VIEWS_LOAD) [all_outputs]

# every timed port from zero on its own clock
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# A path object lives only until the next search, so its slack and register are taken at once.
proc worst_path {delay end args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path $end]]]
    }
  }
  return $worst
}

# Inputs give setup and hold at the pin, outputs their latest and earliest clock to output, all
# from the clock's edge at the clock pin.
set file [open $table w]
puts $file "port\tclock\tkind\tvalue\tregister"
foreach direction {input output} {
  if {$direction eq "input"} {
    set ports [all_inputs -no_clocks]
    set kinds {setup max hold min}
  } else {
    set ports [all_outputs]
    set kinds {late max early min}
  }
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    if {![dict exists $port_clock $port]} {
      puts $file "$port\t-\tuntimed\tnone\t-"
      continue
    }
    set clock [dict get $port_clock $port]
    set period [get_property [get_clocks $clock] period]
    foreach {kind delay} $kinds {
      if {$direction eq "input"} {
        set worst [worst_path $delay endpoint -from [get_ports $port]]
      } else {
        set worst [worst_path $delay startpoint -to [get_ports $port]]
      }
      if {![llength $worst]} {
        puts $file "$port\t$clock\t$kind\tnone\t-"
        continue
      }
      lassign $worst slack register
      switch $kind {
        setup { set value [expr {$period - $slack}] }
        hold { set value [expr {-$slack}] }
        late { set value [expr {$period - $slack}] }
        early { set value $slack }
      }
      puts $file [format "%s\t%s\t%s\t%.2f\t%s" $port $clock $kind $value $register]
    }
  }
}

# Clock tree latency at the clock pins, without derates, as the model's clock tree paths hold it.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set report [file join [file dirname $table] latency_$name.rpt]
  report_clock_latency -include_internal_latency -clock $name -digits 2 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text -> early late]} {
    error "compare_views: no latency of $name in\n$text"
  }
  puts $file "$name\t$name\ttree_early\t$early\t-"
  puts $file "$name\t$name\ttree_late\t$late\t-"
}
close $file
puts "compare_views: $side table written to $table"
