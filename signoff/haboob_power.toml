include = ["signoff/haboob.limits.toml", "signoff/haboob_bumps.toml"]
name = "haboob_power"
design = "build/power/design.json"
patience = 3

# clock gates on the macro clocks and the spare cells, a change on the routed summary revision from the doubly patched copy
[files]
synth = "build/power/synth/haboob.v"
def = "build/flow/power/7_power.def"
gds = "build/flow/power/7_power.gds"

[frozen]
start = "build/flow/summary/7_summary.def"
keep = ["pins", "outline", "clock_tree"]
except = ["g_staging*.u_staging.u_key_queue.u_read_gate.u_icg", "g_staging*.u_staging.u_key_queue.u_write_gate.u_icg",
  "u_value_read.g_bank*.u_low.u_gate.u_icg", "u_value_read.g_bank*.u_high.u_gate.u_icg",
  "g_staging*.u_staging.u_key_queue.u_regfile", "u_value_read.g_bank*.u_ram",
  "clkbuf_leaf_42_core_clk", "clkbuf_leaf_43_core_clk", "clkbuf_leaf_44_core_clk",
  "clkbuf_leaf_45_core_clk", "clkbuf_leaf_46_core_clk", "clkbuf_leaf_47_core_clk",
  "clkbuf_leaf_48_core_clk", "clkbuf_leaf_49_core_clk", "clkbuf_leaf_50_core_clk",
  "clkbuf_leaf_51_core_clk", "clkbuf_leaf_53_core_clk", "clkbuf_leaf_54_core_clk",
  "clkbuf_leaf_55_core_clk", "clkbuf_leaf_56_core_clk", "clkbuf_leaf_257_core_clk",
  "clkbuf_leaf_258_core_clk", "clkbuf_leaf_259_core_clk", "clkbuf_leaf_260_core_clk",
  "clkbuf_leaf_261_core_clk", "clkbuf_leaf_262_core_clk", "clkbuf_leaf_336_core_clk",
  "clkbuf_leaf_337_core_clk", "clkbuf_leaf_338_core_clk", "clkbuf_leaf_339_core_clk",
  "clkbuf_leaf_340_core_clk", "clkbuf_leaf_342_core_clk", "clkbuf_leaf_343_core_clk",
  "clkbuf_leaf_344_core_clk", "clkbuf_leaf_345_core_clk", "clkbuf_leaf_346_core_clk",
  "clkbuf_leaf_350_core_clk", "clkbuf_leaf_351_core_clk", "clkbuf_leaf_352_core_clk",
  "clkbuf_leaf_353_core_clk", "clkbuf_leaf_354_core_clk", "clkbuf_leaf_355_core_clk",
  "clkbuf_leaf_356_core_clk", "clkbuf_leaf_359_core_clk", "clkbuf_leaf_360_core_clk",
  "clkbuf_leaf_361_core_clk", "spare_*"]
reason = "each macro clock pin had a leaf buffer of its own, and its clock gate takes that buffer's place, input net and leaf net, so the 40 leaf buffers named here are removed; the spare cells (spare_*) are added after the gates, and their flops are new sinks of ungated leaves; the tree's other cells, places and sinks stay as in the summary revision"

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
