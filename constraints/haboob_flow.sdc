if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1066.67
}
set ring_period 5000

# functional timing for layout
# scan_en is left free, so that the layout also sees the shift paths and pads them for hold.
set scan_mode_value 0
set scan_en_value ""

source constraints/haboob.sdc
