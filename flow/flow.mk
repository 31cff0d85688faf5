FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/haboob_pkg.sv $(filter-out rtl/haboob_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SYNTH_SDC ?= constraints/haboob_func.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/haboob/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) FLOW_HOME=$(FLOW_HOME)

.PHONY: synth floorplan place picture flow-force

# Each step keeps a hash of its inputs, of the step before it and of the settings given on make's
# command line. The hash file changes only when that content changes, so a step is redone exactly
# when something upstream of it changed.
define flow-stamp
$(FLOW_STAMPS)/$(1).hash: $(2) $(if $(3),$(FLOW_STAMPS)/$(3).hash) flow-force
	@mkdir -p $$(@D)
	@cat $(2) $(if $(3),$(FLOW_STAMPS)/$(3).hash) | sha256sum > $$@.new
	@echo "$(4) $$(-*-command-variables-*-)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

flow-force:

# synthesis
$(eval $(call flow-stamp,synth,$(FLOW_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc),,$(FLOW_RTL) $(SYNTH_VERSION)))
$(FLOW_BUILD)/synth/haboob.v: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(@D) $(FLOW_SYNTH_SDC) $(FLOW_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

synth: $(FLOW_BUILD)/synth/haboob.v

# floorplan, one database a step
$(eval $(call flow-stamp,1_synth,flow/config.mk,synth,$(LAYOUT_VERSION)))
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/1_synth.hash | $(FLOW_BUILD)/synth/haboob.v
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/synth/haboob.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/haboob_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

$(eval $(call flow-stamp,2_1_floorplan,flow/floorplan.tcl flow/scan.tcl flow/scan_swap.tcl,1_synth))
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/2_1_floorplan.hash | $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_MAKE) do-2_1_floorplan do-2_floorplan.sdc

$(eval $(call flow-stamp,2_2_floorplan_macro,flow/macros.tcl flow/pins.tcl,2_1_floorplan))
$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_STAMPS)/2_2_floorplan_macro.hash | $(FLOW_RESULTS)/2_1_floorplan.odb
	$(FLOW_MAKE) do-2_2_floorplan_macro

$(eval $(call flow-stamp,2_3_floorplan_tapcell,$(FLOW_PLATFORM)/openRoad/tapcell.tcl,2_2_floorplan_macro))
$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_STAMPS)/2_3_floorplan_tapcell.hash | $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(FLOW_MAKE) do-2_3_floorplan_tapcell

$(eval $(call flow-stamp,2_4_floorplan_pdn,flow/pdn.tcl,2_3_floorplan_tapcell))
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/2_4_floorplan_pdn.hash | $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb
	$(FLOW_MAKE) do-2_4_floorplan_pdn do-2_floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# placement through global placement
$(eval $(call flow-stamp,3_1_place_gp_skip_io,flow/scan.tcl flow/scan_stitch.tcl,2_4_floorplan_pdn))
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_STAMPS)/3_1_place_gp_skip_io.hash | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-3_1_place_gp_skip_io

$(eval $(call flow-stamp,3_2_place_iop,,3_1_place_gp_skip_io))
$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_STAMPS)/3_2_place_iop.hash | $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	$(FLOW_MAKE) do-3_2_place_iop

$(eval $(call flow-stamp,3_3_place_gp,flow/write_def.tcl,3_2_place_iop))
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/3_3_place_gp.hash | $(FLOW_RESULTS)/3_2_place_iop.odb
	$(FLOW_MAKE) do-3_3_place_gp

place: $(FLOW_RESULTS)/3_3_place_gp.odb

# picture of the placed design
$(FLOW_BUILD)/haboob_placed.png: $(FLOW_RESULTS)/3_3_place_gp.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/3_3_place_gp.def FLOW_IMAGE=$@ \
	  $(VIEW_TOOL) -no_init -exit flow/picture.tcl

picture: $(FLOW_BUILD)/haboob_placed.png
