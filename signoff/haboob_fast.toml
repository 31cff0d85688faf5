include = ["signoff/haboob.limits.toml", "signoff/haboob_bumps.toml"]
name = "haboob_fast"
design = "build/metal/design.json"
patience = 3

# the speed grade, closed by timing ECO rounds on the routed metal revision
[files]
synth = "build/metal/synth/haboob.v"
def = "build/flow/fast/8_fast.def"
gds = "build/flow/fast/8_fast.gds"

[frozen]
start = "build/flow/metal/8_metal.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the speed grade is closed by timing ECO rounds on the routed metal revision, which keep function, macros, pins, outline and clock tree"

[[mode]]
name = "func"
sdc = ["constraints/haboob_func.sdc"]
vars = { CORE_PERIOD_PS = "952.4" }

[[mode]]
name = "shift"
sdc = ["constraints/haboob_shift.sdc"]
vars = { CORE_PERIOD_PS = "952.4" }

[[goal]]
figure = "period_ns"
max = 0.9524

# the workload runs at the grade's clock, so its activity matches the revision's period
[power]
workload = "test=workload +period_ns=0.9524"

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
