set core_period 10000
set ring_period 10000

# scan shift: resets bypass their synchronisers, every flop shifts
set scan_mode_value 1
set scan_en_value 1

source constraints/haboob.sdc
