set database $::env(ENDPOINT_DB)
set spef $::env(ENDPOINT_SPEF)
set report_file $::env(ENDPOINT_REPORT)
set period $::env(CORE_PERIOD_PS)

foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "FAIL endpoint classes: no file $file"
    exit 1
  }
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc constraints/haboob_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc plain {name} {
  string map {\\ ""} $name
}

# path classes of the speed grade's plan, from the start and end of a path
proc path_class {start end} {
  set start [plain $start]
  set end [plain $end]
  if {[regexp {^(in_|cr_)} $start] || [regexp {^(in_ready|cr_)} $end]} { return ingress_credit }
  if {[regexp {^out_} $start] || [regexp {^out_} $end]} { return egress }
  if {[regexp {^(ring_|scan_)} $start] || [regexp {^(ring_|scan_)} $end]} { return ring_scan_ports }
  set end_inst [lindex [split $end /] 0]
  set inst [[ord::get_db_block] findInst $end_inst]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return sram_pins }
  if {[regexp {^g_lane\[(\d+)\]} $end -> end_lane]} {
    if {[regexp {^g_lane\[(\d+)\]} $start -> start_lane] && $start_lane == $end_lane} { return lane_loop }
    if {[regexp {^(u_value_read|u_value_bank|g_bank)} $start] || [regexp {fakeram} $start]} { return value_read }
    set start_inst [[ord::get_db_block] findInst [lindex [split $start /] 0]]
    if {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock]} { return value_read }
    return lanes_other
  }
  if {[regexp {^u_select\.list_} $end]} { return others_select }
  if {[regexp {^u_credit\.} $end]} { return others_credit }
  if {[regexp {^u_regs\.counter} $end]} { return others_counters }
  if {[regexp {/ENA$} $end]} { return others_clock_gates }
  return others
}

set classes {lane_loop value_read lanes_other ingress_credit egress sram_pins ring_scan_ports others_select
  others_credit others_counters others_clock_gates others}
set out [open $report_file w]
set detail [open [file rootname $report_file].tsv w]
puts $detail "mode\tcorner\tcheck\tclass\tslack_ps\tstartpoint\tendpoint"

proc line {text} {
  puts $text
  puts $::out $text
}

line "period $period ps"
foreach mode {func shift} {
  read_sdc constraints/haboob_$mode.sdc
  foreach {corner check} {slow max fast min slow min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -path_delay $check -scenes [sta::find_scene $corner] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach class $classes {
      dict set count $class 0
      dict set worst $class 0.0
      dict set total $class 0.0
      dict set sample $class ""
    }
    foreach end $ends {
      set slack [get_property $end slack]
      set start_pin [get_full_name [get_property $end startpoint]]
      set end_pin [get_full_name [get_property $end endpoint]]
      set class [path_class $start_pin $end_pin]
      dict incr count $class
      puts $detail [join [list $mode $corner $kind $class [format %.1f $slack] [plain $start_pin] [plain $end_pin]] \t]
      dict set total $class [expr {[dict get $total $class] + $slack}]
      if {$slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set sample $class "[plain $start_pin] -> [plain $end_pin]"
      }
    }
    line [format "%s %s %s: %d failing endpoints" $mode $corner $kind [llength $ends]]
    foreach class $classes {
      if {[dict get $count $class] == 0} continue
      line [format "  %-16s %6d endpoints, worst %7.1f ps, total %9.1f ps, worst path %s" $class \
        [dict get $count $class] [dict get $worst $class] [dict get $total $class] [dict get $sample $class]]
    }
  }
}
close $out
close $detail
