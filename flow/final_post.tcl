source flow/report.tcl

# the extracted parasitics at each corner, not only the first
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
flow_report_periods 6_final
