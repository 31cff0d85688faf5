include = ["signoff/haboob12.limits.toml", "signoff/haboob12_bumps.toml"]
name = "haboob12_eco"
design = "build/haboob12/design.json"
patience = 3

# the timing ECO round on the routed twelve-peer derivative, at the raised clock
[files]
synth = "build/flow/haboob12/synth/haboob.v"
def = "build/flow/haboob12_eco/7_eco.def"
gds = "build/flow/haboob12_eco/7_eco.gds"

[frozen]
start = "build/flow/haboob12/spares/7_spares.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the raised clock is closed by timing ECO on the routed derivative, which keeps function, macros, pins, outline and clock tree, with every spare cell held"

[[mode]]
name = "func"
sdc = ["constraints/haboob_func.sdc"]
vars = { CORE_PERIOD_PS = "1025.6" }

[[mode]]
name = "shift"
sdc = ["constraints/haboob_shift.sdc"]
vars = { CORE_PERIOD_PS = "1025.6" }

[[goal]]
figure = "period_ns"
max = 1.0256

# the workload runs at the raised clock, so its activity matches the revision's period
[power]
workload = "test=workload +period_ns=1.0256"

# the derivative's targets: cells at synthesis and workload power at TT
[[goal]]
figure = "synth_cells"
max = 88000

[[goal]]
figure = "power_mw"
max = 93.2

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after global placement and built again by clock-tree leaf after the clock tree"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own three-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so in shift the pins reach the registers directly and are static"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_req", "u_regs.commit_ack", "u_regs.snap_req", "u_ring_node.snap_ack"]
reason = "four-phase handshake requests and acknowledges between core_clk and ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.commit_data", "u_regs.snap_data"]
reason = "handshake data held stable while its request is high, taken only after the synchronised request"
