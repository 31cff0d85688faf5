include = ["signoff/haboob.limits.toml", "signoff/haboob_bumps.toml"]
name = "haboob_summary"
design = "build/summary/design.json"
patience = 3

# the collective summary, a functional ECO on the routed base from the patched copy
[files]
synth = "build/summary/synth/haboob.v"
def = "build/flow/summary/7_summary.def"
gds = "build/flow/summary/7_summary.gds"

[frozen]
start = "build/flow/results/asap7/haboob/base/6_final.def"
keep = ["pins", "outline", "clock_tree"]
except = ["u_egress.error_delay*", "u_egress.summary_runs*", "u_egress.summary_error*"]
reason = "the summary's registers are new clock tree sinks, each on the nearest leaf net of the ungated core clock; the tree's cells, places and other sinks stay as in the routed base"

[[mode]]
name = "func"
sdc = ["constraints/haboob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haboob_shift.sdc"]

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
