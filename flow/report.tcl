# Setup and hold, after the clock tree, at the base period and at the raised one. The layout is
# repaired at the raised period, so the constraints are read once for each and then again at the
# period of the run.
proc flow_report_periods {stage} {
  set ::clock_tree_built 1
  set run_period $::env(CORE_PERIOD_PS)
  set lines {}
  foreach period {1066.67 1025.6} {
    set ::env(CORE_PERIOD_PS) $period
    read_sdc $::env(FLOW_SDC)
    set setup [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set hold_total [sta::total_negative_slack_cmd min]
    lappend lines [format "%s period %.2f ps: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f (ps)" $stage \
      $period [sta::time_sta_ui $setup] [sta::time_sta_ui $total] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_total]]
  }
  set ::env(CORE_PERIOD_PS) $run_period
  read_sdc $::env(FLOW_SDC)
  set file [open $::env(REPORTS_DIR)/${stage}_periods.rpt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}
