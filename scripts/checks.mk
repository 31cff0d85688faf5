include tools/checks.mk

CHECK_BUILD ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= build/flow/results/asap7/haboob/base
CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_STAGE = $(basename $(notdir $(CHECK_DB)))
CHECK_DIR = $(CHECK_BUILD)/$(CHECK_STAGE)
CHECK_NETLIST = $(CHECK_DIR)/haboob.v
CHECK_RTL ?= rtl/haboob_pkg.sv $(filter-out rtl/haboob_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_MODELS = tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
  tb/models/fakeregfile_64x64.v
CHECK_CELLS = $(CHECK_BUILD)/cells.v

# slow corner libraries for the layout report
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS = $(foreach vt,LVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(CHECK_LIB_DIR)/fakeregfile_64x64.lib $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram7_256x256.lib
CHECK_PARTS ?= utilisation,slvt,clock,timing
CHECK_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef $(CHECK_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(CHECK_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(CHECK_LEF_DIR)/fakeregfile_64x64.lef \
  $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeram7_256x256.lef

.PHONY: checks check-netlist check-scan check-chains check-reset check-reset-netlist check-layout check-latency

# The netlist is written afresh from the database on each run. The database is no prerequisite,
# so that a check never starts the layout flow, and a missing one fails the check.
check-netlist:
	@test -f $(CHECK_DB) || { echo "FAIL netlist: no database $(CHECK_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_LEFS="$(CHECK_LEFS)" CHECK_NETLIST=$(CHECK_NETLIST) $(CHECK_LAYOUT) scripts/write_netlist.tcl \
	  > $(CHECK_DIR)/netlist.log 2>&1 || { tail -5 $(CHECK_DIR)/netlist.log; echo "FAIL netlist: $(CHECK_DB) not written"; exit 1; }

$(CHECK_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# Every chain is traced in the database, and the listing is then shifted through the netlist from X
# in shift mode, with every flop read against its place in the listing. A listing given on the
# command line is taken as it is.
SCAN_ORDER ?= $(CHECK_DIR)/haboob_scan_chains.txt

check-scan: check-netlist $(CHECK_CELLS)
ifeq ($(origin SCAN_ORDER),file)
	SCAN_DB=$(CHECK_DB) SCAN_LEFS="$(CHECK_LEFS)" SCAN_DIR=$(CHECK_DIR) \
	  scripts/run_check.sh $(CHECK_DIR)/scan_order.log $(CHECK_LAYOUT) scripts/scan_order.tcl
else
	@test -f $(SCAN_ORDER) || { echo "FAIL scan listing: no file $(SCAN_ORDER)"; exit 1; }
endif
	python3 scripts/scan_chains.py --include $(CHECK_DIR)/scan_chains.svh $(SCAN_ORDER) $(CHECK_NETLIST)
	scripts/run_check.sh $(CHECK_DIR)/scan.log $(call check-sim-cells,haboob_scan_tb,\
	  tests/scan/haboob_scan_tb.sv $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_MODELS),$(CHECK_DIR))

# the chain rules of the floorplan check on the layout as delivered, since the chains are built
# again after the clock tree, and the chains against the order that the rebuild meant
SCAN_INTENT ?= $(FLOW_RESULTS)/4_cts_scan_intent.txt
CHAIN_SPREAD ?= 1
check-chains:
	@test -f $(basename $(CHECK_DB)).def || { echo "FAIL chains: no $(basename $(CHECK_DB)).def"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@test -f $(SCAN_INTENT) || { echo "FAIL chains: no $(SCAN_INTENT)"; exit 1; }
	scripts/run_check.sh $(CHECK_DIR)/chains.log python3 scripts/check_floorplan.py --scan-only \
	  --scan-order $(SCAN_INTENT) --chain-spread $(CHAIN_SPREAD) $(basename $(CHECK_DB)).def

# control outputs known after a minimum reset, on the RTL and on a netlist
check-reset:
	scripts/run_check.sh $(CHECK_BUILD)/rtl/reset.log $(call check-sim,haboob_reset_x_tb,\
	  tests/reset/haboob_reset_x_tb.sv $(CHECK_RTL) $(CHECK_MODELS))

check-reset-netlist: check-netlist $(CHECK_CELLS)
	scripts/run_check.sh $(CHECK_DIR)/reset.log $(call check-sim-cells,haboob_reset_x_tb,\
	  tests/reset/haboob_reset_x_tb.sv $(CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_MODELS))

# utilisation, threshold mix, clock trees and the failing cones at the raised clock
check-layout:
	@mkdir -p $(CHECK_DIR)
	CHECK_DESIGN=$(CHECK_DB) CHECK_LIBS="$(CHECK_LIBS)" CHECK_LEFS="$(CHECK_LEFS)" CHECK_PARTS=$(CHECK_PARTS) \
	  CHECK_TABLE=$(CHECK_DIR)/port_latency.tsv FLOW_HOME=$(FLOW_HOME) \
	  scripts/run_check.sh $(CHECK_DIR)/layout.log $(CHECK_LAYOUT) scripts/layout_report.tcl

checks: check-scan check-chains check-reset check-reset-netlist check-layout

# Every bench run with the select's pop probe, which measures the run latency: on the frozen RTL,
# on the doubly patched copy and on the triply patched copy that the timing rounds are built from.
# The doubly patched bench reads its cases from the summary's copy, which equal its own, and the
# triply patched bench reads those of its own copy.
check-latency: metal-copy power-copy summary-copy
	scripts/run_check.sh $(CHECK_BUILD)/latency/latency.log python3 scripts/bench_latency.py \
	  --out $(CHECK_BUILD)/latency -- $(CHECK_SIM)
	scripts/run_check.sh $(CHECK_BUILD)/latency_power/latency.log python3 scripts/bench_latency.py \
	  --design build/power/design.json --out $(CHECK_BUILD)/latency_power -- $(CHECK_SIM)
	scripts/run_check.sh $(CHECK_BUILD)/latency_metal/latency.log python3 scripts/bench_latency.py \
	  --design build/metal/design.json --out $(CHECK_BUILD)/latency_metal -- $(CHECK_SIM)

# reports on the routed base, kept in the build folder
REPORT_DB ?= $(FLOW_RESULTS)/6_final.odb
REPORT_DIR ?= $(CHECK_BUILD)/reports
REPORT_SYNTH ?= build/flow/synth/haboob.v
EXCEPTION_MODES ?= func shift
CELL_PARTS ?= cells,hold,links
CELL_MODES ?= func shift
CELL_SETTINGS = CELL_DB=$(REPORT_DB) CELL_SYNTH=$(REPORT_SYNTH) CELL_DIR=$(REPORT_DIR) \
  CELL_SDC=constraints/haboob_flow.sdc CELL_SPEF=$(basename $(REPORT_DB)).spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  CELL_MODES="$(CELL_MODES)"

.PHONY: cell-report exception-table

# cells added by the layout flow, the pins that hold cells pad, and the hold checks of the scan
# chain links at the fast and the slow corner; with paths, the hold path of every hold cell at the
# fast corner, one session a mode, where the first mode shares the session of the other parts
cell-report:
	@mkdir -p $(REPORT_DIR)
	$(CELL_SETTINGS) CELL_CORNER=fast CELL_PARTS=$(CELL_PARTS) CELL_MODE=$(firstword $(CELL_MODES)) \
	  CELL_LIBS="$(subst _SS_,_FF_,$(CHECK_LIBS))" \
	  $(CHECK_LAYOUT) scripts/cell_additions.tcl > $(REPORT_DIR)/cells_fast.log 2>&1 \
	  || { tail -3 $(REPORT_DIR)/cells_fast.log; exit 1; }
	$(if $(findstring links,$(CELL_PARTS)),$(CELL_SETTINGS) CELL_CORNER=slow CELL_PARTS=links CELL_LIBS="$(CHECK_LIBS)" \
	  $(CHECK_LAYOUT) scripts/cell_additions.tcl > $(REPORT_DIR)/cells_slow.log 2>&1 \
	  || { tail -3 $(REPORT_DIR)/cells_slow.log; exit 1; })
	$(if $(findstring paths,$(CELL_PARTS)),$(foreach mode,$(wordlist 2,$(words $(CELL_MODES)),$(CELL_MODES)),\
	  $(CELL_SETTINGS) CELL_CORNER=fast CELL_PARTS=paths CELL_MODE=$(mode) CELL_LIBS="$(subst _SS_,_FF_,$(CHECK_LIBS))" \
	  $(CHECK_LAYOUT) scripts/cell_additions.tcl > $(REPORT_DIR)/paths_fast_$(mode).log 2>&1 \
	  || { tail -3 $(REPORT_DIR)/paths_fast_$(mode).log; exit 1; };))
	@grep -h -E '^(synthesized|kept|added|placed|hold|scan|  )' $(REPORT_DIR)/cells_fast.log \
	  $(if $(findstring links,$(CELL_PARTS)),$(REPORT_DIR)/cells_slow.log) \
	  $(if $(findstring paths,$(CELL_PARTS)),$(foreach mode,$(wordlist 2,$(words $(CELL_MODES)),$(CELL_MODES)),\
	  $(REPORT_DIR)/paths_fast_$(mode).log))

# endpoints under each timing exception, one run a mode
exception-table:
	@mkdir -p $(REPORT_DIR)
	@for mode in $(EXCEPTION_MODES); do \
	  EXCEPTION_DB=$(REPORT_DB) EXCEPTION_SDC=constraints/haboob_$$mode.sdc EXCEPTION_LIBS="$(CHECK_LIBS)" \
	    EXCEPTION_TABLE=$(REPORT_DIR)/exceptions_$$mode.tsv $(CHECK_LAYOUT) scripts/exceptions.tcl \
	    > $(REPORT_DIR)/exceptions_$$mode.log 2>&1 || { tail -3 $(REPORT_DIR)/exceptions_$$mode.log; exit 1; }; \
	  grep -E '^(mode|case|exception|FAIL)' $(REPORT_DIR)/exceptions_$$mode.log; \
	done
