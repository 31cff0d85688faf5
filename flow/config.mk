export DESIGN_NAME = haboob
export PLATFORM = asap7
export FLOW_BUILD ?= build/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/haboob.v
export FLOW_SDC = constraints/haboob_flow.sdc
export SDC_FILE = $(FLOW_SDC)
# repair aims at the raised clock, which leaves room for the timing ECO
export CORE_PERIOD_PS ?= 1025.6

# corners and cells
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT SLVT
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export GDS_ALLOW_EMPTY = fake.*

# wire estimates
export LAYER_PARASITICS_FILE = flow/rc.tcl

# The platform sets this list after the design's settings are read, so it is overridden.
# DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# floorplan
export CORE_UTILIZATION_TARGET = 0.54
export CORE_ASPECT = 1.6
# cells, taps and macros of the first routed base (layout report of 6_final at commit cbad955),
# from which the outline is frozen at 54%
export ROUTED_AREA_UM2 = 28271
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl

# routing layers, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/write_def.tcl

# run
export NUM_CORES = 8
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# clock tree
# The trunk, the upper half of the levels, gets the wider rule. The macro clock pins stay on the
# tree. Behind their gates they arrive before the earliest register (on extracted wires 24 ps on the
# 16-peer base, 41 ps on haboob12), and the sign-off times them as built.
export CTS_ARGS = -repair_clock_nets -apply_ndr half \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_post.tcl
# The 50 ps hold of the SRAM inputs is in their Liberty already. This margin covers the step from
# estimates to extraction, since 50 ps more on every path ran hold repair into its buffer cap.
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl

# finishing
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = flow/final_post.tcl
