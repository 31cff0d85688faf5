include = ["signoff/haboob_v256.limits.toml", "signoff/haboob_v256_bumps.toml"]
name = "haboob_v256"
design = "build/haboob_v256/design.json"
patience = 3

# the 16-peer function on one 256x256 value macro a bank, built at the raised clock from its own
# synthesis
[files]
synth = "build/flow/haboob_v256/synth/haboob.v"
def = "build/flow/haboob_v256/spares/7_spares.def"
gds = "build/flow/haboob_v256/spares/7_spares.gds"

[[mode]]
name = "func"
sdc = ["constraints/haboob_func.sdc"]
vars = { CORE_PERIOD_PS = "1025.6" }

[[mode]]
name = "shift"
sdc = ["constraints/haboob_shift.sdc"]
vars = { CORE_PERIOD_PS = "1025.6" }

# the workload runs at the revision's clock, so its activity matches the period
[power]
workload = "test=workload +period_ns=1.0256"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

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
