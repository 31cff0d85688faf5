kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5
# one 256x256 value macro replaces a pair of 256x128 ones on the same area, so it takes the pair's power
macro_mw.fakeram7_256x256 = 6.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.02564
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cr_*"
modes = ["func", "shift"]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_pops_per_kcycle"
min = 750

# value-memory derivative: the 16-peer function with four 256x256 value macros, one a bank, closed
# at 975 MHz from its own synthesis; no larger than the 16-peer die and no more workload power
# than the 975 MHz revision of the 16-peer block
[[goal]]
figure = "die_area_um2"
max = 54600

[[goal]]
figure = "power_mw"
max = 93.2
