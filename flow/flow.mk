FLOW_HOME ?= /opt/orfs/flow
BASE_RTL = rtl/haboob_pkg.sv $(filter-out rtl/haboob_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A derivative runs the same steps on its own RTL copy, settings and build folder.
ifneq ($(DERIVATIVE),)
FLOW_BUILD = build/flow/$(DERIVATIVE)
FLOW_RTL = $(addprefix build/$(DERIVATIVE)/,$(BASE_RTL))
FLOW_CONFIG = flow/config_$(DERIVATIVE).mk
endif
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(BASE_RTL)
FLOW_CONFIG ?= flow/config.mk
FLOW_SYNTH_SDC ?= constraints/haboob_func.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/haboob/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_CONSTRAINTS = constraints/haboob.sdc constraints/haboob_func.sdc constraints/haboob_shift.sdc

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) FLOW_HOME=$(FLOW_HOME)

.PHONY: synth floorplan place cts grt route final picture routed-picture flow-force

# Each step keeps a hash of its inputs, of the step before it, of its own lines in flow/config.mk
# and of the settings given on make's command line. The hash file changes only when that content
# changes, so a step is redone exactly when something upstream of it changed.
define flow-stamp
$(FLOW_STAMPS)/$(1).hash: $(2) $(if $(3),$(FLOW_STAMPS)/$(3).hash) flow-force
	@mkdir -p $$(@D)
	@cat $(2) $(if $(3),$(FLOW_STAMPS)/$(3).hash) | sha256sum > $$@.new
	@{ $(call flow-settings,$(5)) true; } | sha256sum >> $$@.new
	@echo "$(4) $$(-*-command-variables-*-)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Settings that a stage after placement reads first are hashed by that stage, and all others by
# the first layout step, so a change to the tree or the routing restarts there.
FLOW_CTS_SETTINGS = PRE_CTS_TCL CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT SKIP_LAST_GASP PORT_BUFFER_REACH_UM
FLOW_GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS POST_GLOBAL_ROUTE_TCL \
	MAX_REPAIR_ANTENNAS_ITER_GRT
FLOW_DRT_SETTINGS = DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
FLOW_FINAL_SETTINGS = PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
FLOW_LATE_SETTINGS = $(FLOW_CTS_SETTINGS) $(FLOW_GRT_SETTINGS) $(FLOW_DRT_SETTINGS) $(FLOW_FINAL_SETTINGS)

flow-space := $(subst ,, )
flow-pattern = ^(override +)?export +($(subst $(flow-space),|,$(strip $(1)))) *[?:+]?=
flow-lines = sed -e :a -e '/\\$$$$/N; s/\\\n//; ta' $(sort flow/config.mk $(FLOW_CONFIG)) | grep -E '^(override +)?export '
flow-settings = $(if $(filter early,$(1)),$(flow-lines) | grep -vE '$(call flow-pattern,$(FLOW_LATE_SETTINGS))';,\
	$(if $(strip $(1)),$(flow-lines) | grep -E '$(call flow-pattern,$(1))';))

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
$(eval $(call flow-stamp,1_synth,flow/rc.tcl,synth,$(LAYOUT_VERSION),early))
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

# Each later step also leaves its layout as DEF, since tools other than the layout tool can't read
# its database.
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/haboob/base
flow-def = FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_DEF=$(FLOW_RESULTS)/$(1).def \
	$(LAYOUT_TOOL) -exit flow/stage_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

# repair and legal placement
$(eval $(call flow-stamp,3_4_place_resized,,3_3_place_gp))
$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_STAMPS)/3_4_place_resized.hash | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) do-3_4_place_resized

$(eval $(call flow-stamp,3_5_place_dp,,3_4_place_resized))
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/3_5_place_dp.hash | $(FLOW_RESULTS)/3_4_place_resized.odb
	$(FLOW_MAKE) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow-def,3_place)

# clock tree, then timing repair at both corners
$(eval $(call flow-stamp,4_1_cts,flow/cts_post.tcl flow/scan.tcl flow/scan_reorder.tcl flow/report.tcl,3_5_place_dp,,$(FLOW_CTS_SETTINGS)))
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/4_1_cts.hash | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) do-4_1_cts do-4_cts
	$(call flow-def,4_cts)

cts: $(FLOW_RESULTS)/4_cts.odb

# global route and repair on its parasitics
$(eval $(call flow-stamp,5_1_grt,flow/grt_pre.tcl flow/grt_post.tcl flow/report.tcl,4_1_cts,,$(FLOW_GRT_SETTINGS)))
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/5_1_grt.hash | $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-5_1_grt
	$(call flow-def,5_1_grt)

grt: $(FLOW_RESULTS)/5_1_grt.odb

# detailed route and fill cells
$(eval $(call flow-stamp,5_2_route,,5_1_grt,,$(FLOW_DRT_SETTINGS)))
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/5_2_route.hash | $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow-def,5_route)

route: $(FLOW_RESULTS)/5_route.odb

# final database, DEF, netlist, parasitics and the merged GDS
$(eval $(call flow-stamp,6_final,flow/final_pre.tcl flow/final_post.tcl flow/report.tcl,5_2_route,,$(FLOW_FINAL_SETTINGS)))
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/6_final.hash | $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_MAKE) do-gds

final: $(FLOW_RESULTS)/6_final.gds

# picture of the placed design
$(FLOW_BUILD)/haboob_placed.png: $(FLOW_RESULTS)/3_3_place_gp.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/3_3_place_gp.def FLOW_IMAGE=$@ \
	  $(VIEW_TOOL) -no_init -exit flow/picture.tcl

picture: $(FLOW_BUILD)/haboob_placed.png

# picture of the routed design
$(FLOW_BUILD)/haboob_routed.png: $(FLOW_RESULTS)/6_final.gds flow/picture_route.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$@ \
	  $(VIEW_TOOL) -no_init -exit flow/picture_route.tcl

routed-picture: $(FLOW_BUILD)/haboob_routed.png
