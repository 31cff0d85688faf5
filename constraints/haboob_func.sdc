if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1066.67
}
set ring_period 5000

# functional mode: scan bypass and scan shift off
set scan_mode_value 0
set scan_en_value 0

source constraints/haboob.sdc
