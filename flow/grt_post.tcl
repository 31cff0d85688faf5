source flow/report.tcl
flow_report_periods 5_1_grt
