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
	$(EQUIV_LIB_DIR)/fakeregfile_64x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib \
	$(EQUIV_LIB_DIR)/fakeram7_256x256.lib)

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

# A patched revision against its patched netlist, register by register. The patched netlist has
# no scan, so scan_en and scan_mode are held low and the scan outputs are compared on neither
# side: $(1) name, $(2) database without extension, $(3) folder of the patched synthesis, $(4) the
# spare list, whose free flops the checked copy leaves out.
define equiv-patched
.PHONY: equiv-$(1)
equiv-$(1): $(2).odb $(3)/haboob.v
	@mkdir -p $(FLOW_BUILD)/equiv_$(1)/in
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(FLOW_BUILD)/equiv_$(1)/in/patched.findings -o $(FLOW_BUILD)/equiv_$(1)/in/patched.v \
	  $(3)/haboob.v > $(FLOW_BUILD)/equiv_$(1)/ref.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/equiv_$(1)/ref.log; exit 1)
	EQUIV_DB=$(2).odb EQUIV_NETLIST=$(FLOW_BUILD)/equiv_$(1)/in/eco_scan.v EQUIV_CHECKED=$(FLOW_BUILD)/equiv_$(1)/in/eco.v \
	  $(if $(4),EQUIV_SPARES=$(4)) \
	  $(LAYOUT_TOOL) -no_init -exit tools/equiv_netlist.tcl > $(FLOW_BUILD)/equiv_$(1)/netlist.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/equiv_$(1)/netlist.log; exit 1)
	libs=$$$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$$$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_patched_job.yaml > $(FLOW_BUILD)/equiv_$(1)/job.yaml
	cd $$$$(realpath $(FLOW_BUILD)/equiv_$(1)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	tail -n 2 run.log; echo "equivalence of $(1) with the patched netlist: exit $$$$status"; exit $$$$status
endef

$(eval $(call equiv-patched,summary,$(SUMMARY_DIR)/7_summary,$(SUMMARY_SYNTH)))
SPARE_LIST = $(POWER_DIR)/7_power.spares.tsv
$(eval $(call equiv-patched,power,$(POWER_DIR)/7_power,$(POWER_SYNTH),$(SPARE_LIST)))
$(eval $(call equiv-patched,metal,$(METAL_DIR)/8_metal,$(METAL_SYNTH),$(SPARE_LIST)))
$(eval $(call equiv-patched,eco,$(ECO_DIR)/7_eco,$(METAL_SYNTH),$(SPARE_LIST)))
$(foreach round,$(FAST_ROUNDS),$(eval $(call equiv-patched,fast_$(round),$(FAST_DIR)/8_$(round)_round,$(METAL_SYNTH),$(SPARE_LIST))))

# Each timing round also against the routed netlist that it starts from, register by register and
# with the scan ports compared, so that a round keeps the chains as they were: $(1) name, $(2)
# database without extension, $(3) the start's database without extension.
define equiv-routed
.PHONY: equiv-$(1)-scan
equiv-$(1)-scan: $(2).odb $(3).gds
	@mkdir -p $(FLOW_BUILD)/equiv_$(1)_scan/in
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(FLOW_BUILD)/equiv_$(1)_scan/in/frozen.findings -o $(FLOW_BUILD)/equiv_$(1)_scan/in/frozen.v \
	  $(3).v > $(FLOW_BUILD)/equiv_$(1)_scan/ref.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/equiv_$(1)_scan/ref.log; exit 1)
	cp $(2).v $(FLOW_BUILD)/equiv_$(1)_scan/in/eco.v
	libs=$$$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$$$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_eco_job.yaml > $(FLOW_BUILD)/equiv_$(1)_scan/job.yaml
	cd $$$$(realpath $(FLOW_BUILD)/equiv_$(1)_scan) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	tail -n 2 run.log; echo "equivalence of $(1) with the routed netlist of $(notdir $(3)), scan included: exit $$$$status"; \
	exit $$$$status
endef

$(eval $(call equiv-routed,eco,$(ECO_DIR)/7_eco,$(METAL_DIR)/8_metal))
$(foreach round,$(FAST_ROUNDS),$(eval $(call equiv-routed,fast_$(round),$(FAST_DIR)/8_$(round)_round,$(METAL_DIR)/8_metal)))

# the twelve-peer derivative: haboob12 and its round against its own synthesized netlist, and the
# round against haboob12's routed netlist
HABOOB12_SPARE_LIST = $(HABOOB12_DIR)/7_spares.spares.tsv
$(eval $(call equiv-patched,haboob12,$(HABOOB12_DIR)/7_spares,$(HABOOB12_BUILD)/synth,$(HABOOB12_SPARE_LIST)))
$(eval $(call equiv-patched,haboob12_eco,$(HABOOB12_ECO_DIR)/7_eco,$(HABOOB12_BUILD)/synth,$(HABOOB12_SPARE_LIST)))
$(eval $(call equiv-routed,haboob12_eco,$(HABOOB12_ECO_DIR)/7_eco,$(HABOOB12_DIR)/7_spares))

# A routed netlist against its RTL, as the placed netlist is compared, registers free and the
# synthesis stages as hints: $(1) name, $(2) database without extension, $(3) folder of its
# synthesis, $(4) RTL files, $(5) the spare list, whose free flops the checked copy leaves out.
define equiv-rtl
.PHONY: equiv-$(1)
equiv-$(1): $(2).odb $(3)/haboob.v $(4)
	@mkdir -p $(FLOW_BUILD)/equiv_$(1)/in
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(FLOW_BUILD)/equiv_$(1)/in/ref.findings -o $(FLOW_BUILD)/equiv_$(1)/in/ref.v $(4) \
	  > $(FLOW_BUILD)/equiv_$(1)/ref.log 2>&1 || (tail -20 $(FLOW_BUILD)/equiv_$(1)/ref.log; exit 1)
	EQUIV_DB=$(2).odb EQUIV_NETLIST=$(FLOW_BUILD)/equiv_$(1)/in/haboob_routed.v \
	  EQUIV_CHECKED=$(FLOW_BUILD)/equiv_$(1)/in/haboob_checked.v $(if $(5),EQUIV_SPARES=$(5)) \
	  $(LAYOUT_TOOL) -no_init -exit tools/equiv_netlist.tcl > $(FLOW_BUILD)/equiv_$(1)/netlist.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/equiv_$(1)/netlist.log; exit 1)
	rm -rf $(FLOW_BUILD)/equiv_$(1)/in/stages
	cp -r $(3)/stages $(FLOW_BUILD)/equiv_$(1)/in/stages
	libs=$$$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$$$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_job.yaml > $(FLOW_BUILD)/equiv_$(1)/job.yaml
	cd $$$$(realpath $(FLOW_BUILD)/equiv_$(1)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	tail -n 2 run.log; echo "equivalence of $(1) with its RTL: exit $$$$status"; exit $$$$status
endef

# the wide-memory derivative against its own synthesized netlist and against its RTL
HABOOB_V256_SPARE_LIST = $(HABOOB_V256_DIR)/7_spares.spares.tsv
$(eval $(call equiv-patched,haboob_v256,$(HABOOB_V256_DIR)/7_spares,$(HABOOB_V256_BUILD)/synth,$(HABOOB_V256_SPARE_LIST)))
$(eval $(call equiv-rtl,haboob_v256_rtl,$(HABOOB_V256_DIR)/7_spares,$(HABOOB_V256_BUILD)/synth,$(addprefix $(HABOOB_V256_COPY)/,$(BASE_RTL)),$(HABOOB_V256_SPARE_LIST)))

.PHONY: equiv-fast
equiv-fast: $(addprefix equiv-fast_,$(FAST_ROUNDS)) $(addsuffix -scan,$(addprefix equiv-fast_,$(FAST_ROUNDS)))
