# equivalence of the placed netlist with the RTL, included after flow/flow.mk
EQUIV_TOOL ?= eqcheck
EQUIV_BUILD ?= $(FLOW_BUILD)/equiv
EQUIV_INPUTS = $(EQUIV_BUILD)/in
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600

# slow corner LVT and SLVT as in synthesis, macros last
EQUIV_LIB_DIR = $(FLOW_PLATFORM)/lib/NLDM
EQUIV_LIBS = $(realpath $(foreach vt,LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
	$(EQUIV_LIB_DIR)/fakeregfile_64x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib)

.PHONY: equiv

# placed netlist, and a copy without the scan outputs
$(EQUIV_INPUTS)/haboob_checked.v: $(FLOW_RESULTS)/3_3_place_gp.odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_DB=$< EQUIV_NETLIST=$(@D)/haboob_placed.v EQUIV_CHECKED=$@ \
	  $(LAYOUT_TOOL) -no_init -exit tools/equiv_netlist.tcl > $(EQUIV_BUILD)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_BUILD)/netlist.log; exit 1)

# word-level reference from the RTL, scan outputs off
$(EQUIV_INPUTS)/ref.v: $(FLOW_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(FLOW_RTL) > $(EQUIV_BUILD)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_BUILD)/ref.log; exit 1)

# synthesis stages guide the search
$(EQUIV_INPUTS)/stages: $(FLOW_BUILD)/synth/haboob.v
	@mkdir -p $(@D)
	rm -rf $@
	cp -r $(FLOW_BUILD)/synth/stages $@

# The checker refuses a path through a symbolic link, and build/ is one, so it runs in the real
# folder with its inputs one folder below.
equiv: $(EQUIV_INPUTS)/haboob_checked.v $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/stages
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_job.yaml > $(EQUIV_BUILD)/job.yaml
	cd $$(realpath $(EQUIV_BUILD)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 8 run.log; echo "equivalence exit $$status"; exit $$status

# The ECO round's netlist against the frozen netlist of the routed base, register by register and
# with the scan ports compared too. The frozen netlist is read as the word-level reference.
EQUIV_ECO_BUILD ?= $(FLOW_BUILD)/equiv_eco
EQUIV_ECO_INPUTS = $(EQUIV_ECO_BUILD)/in

.PHONY: equiv-eco
equiv-eco: $(ECO_DIR)/7_eco.odb $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(EQUIV_ECO_INPUTS)
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(EQUIV_ECO_INPUTS)/frozen.findings \
	  -o $(EQUIV_ECO_INPUTS)/frozen.v $(FLOW_RESULTS)/6_final.v > $(EQUIV_ECO_BUILD)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_ECO_BUILD)/ref.log; exit 1)
	cp $(ECO_DIR)/7_eco.v $(EQUIV_ECO_INPUTS)/eco.v
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_eco_job.yaml > $(EQUIV_ECO_BUILD)/job.yaml
	cd $$(realpath $(EQUIV_ECO_BUILD)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 2 run.log; echo "equivalence of the ECO netlist with the frozen netlist: exit $$status"; exit $$status

# Each ECO round of the speed grade against the frozen netlist, in the same way.
EQUIV_FAST_BUILD ?= $(FLOW_BUILD)/equiv_fast

define equiv-fast-round
.PHONY: equiv-fast-$(1)
equiv-fast-$(1): $(FAST_DIR)/8_$(1)_round.odb $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(EQUIV_FAST_BUILD)_$(1)/in
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(EQUIV_FAST_BUILD)_$(1)/in/frozen.findings \
	  -o $(EQUIV_FAST_BUILD)_$(1)/in/frozen.v $(FLOW_RESULTS)/6_final.v > $(EQUIV_FAST_BUILD)_$(1)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_FAST_BUILD)_$(1)/ref.log; exit 1)
	cp $(FAST_DIR)/8_$(1)_round.v $(EQUIV_FAST_BUILD)_$(1)/in/eco.v
	libs=$$$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$$$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_eco_job.yaml > $(EQUIV_FAST_BUILD)_$(1)/job.yaml
	cd $$$$(realpath $(EQUIV_FAST_BUILD)_$(1)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	tail -n 2 run.log; echo "equivalence of ECO round $(1) of the speed grade with the frozen netlist: exit $$$$status"; \
	exit $$$$status

equiv-fast: equiv-fast-$(1)
endef

.PHONY: equiv-fast
$(foreach round,$(FAST_ROUNDS),$(eval $(call equiv-fast-round,$(round))))
