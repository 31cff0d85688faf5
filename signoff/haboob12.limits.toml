kind = "block"
kit = "asap7"
cells = 88000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667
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

# twelve-peer derivative: the same RTL with PEERS = 12, twelve key queues and the eight value
# macros; 54% utilization at 1.6:1 from the 16-peer block's placed area scaled by its cells
[[goal]]
figure = "die_area_um2"
max = 50500
