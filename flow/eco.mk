ECO_DIR = $(FLOW_BUILD)/eco
ECO_PERIOD_PS = 1025.6
BASE_PERIOD_PS = 1066.67
HANDOFF_DIR = $(FLOW_BUILD)/handoff

.PHONY: eco handoff

# Timing ECO at the raised clock, on the routed metal revision. It counts its cells, with those of
# the summary, the gates and the spares, against the base's cell table, and stops with an error,
# writing no database, where they exceed 4% of the base's standard cells.
$(ECO_DIR)/7_eco.odb: $(METAL_DIR)/8_metal.gds flow/eco.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(@D)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) ECO_START_DB=$(abspath $(METAL_DIR))/8_metal.odb \
	  ECO_START_SPEF=$(abspath $(METAL_DIR))/8_metal.spef ECO_SPARES=$(abspath $(POWER_DIR))/7_power.spares.tsv \
	  ECO_BASE_CELLS=$(abspath $(SUMMARY_DIR))/7_summary.base_cells.tsv ECO_DIR=$(abspath $(@D)) \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/eco.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=7_eco > /dev/null \
	  || (tail -40 $(@D)/7_eco.log; exit 1)
	@grep -E "^(touched|slvt|eco|the base)" $(@D)/7_eco_round.rpt

# The stream-out technology file names its LEFs relative to the DEF's folder, so the round gets
# one of its own.
$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco.odb
	$(FLOW_MAKE) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(@D))/objects RESULTS_DIR=$(abspath $(@D))
	GDS_ALLOW_EMPTY='$(shell $(FLOW_MAKE) print-GDS_ALLOW_EMPTY | sed 's/^[^:]*: *//')' \
	  klayout -zz -rd design_name=haboob -rd in_def=$(@D)/7_eco.def \
	  -rd in_files="$(shell $(FLOW_MAKE) print-GDSOAS_FILES | sed 's/^[^:]*: *//')" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/7_eco_gds.log 2>&1 || (tail -20 $(@D)/7_eco_gds.log; exit 1)

eco: $(ECO_DIR)/7_eco.gds

# Hand-off views of one revision: $(1) name, $(2) results folder, $(3) stem, $(4) core period,
# $(5) its README where it is not the 16-peer block's, $(6) the flow call of a level with its own macros.
# Each corner's timing model is written in a session of its own. The kit has one set of
# extraction rules, so both corners get the same SPEF.
define handoff-views
$(HANDOFF_DIR)/$(1)/haboob_slow.lib: $(2)/$(3).gds flow/handoff.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $$(@D)
	for corner in slow fast; do \
	  CORE_PERIOD_PS=$(4) HANDOFF_DB=$(abspath $(2))/$(3).odb HANDOFF_SPEF=$(abspath $(2))/$(3).spef \
	  HANDOFF_DIR=$(abspath $$(@D)) HANDOFF_CORNER=$$$$corner \
	    $(or $(6),$(FLOW_MAKE)) run RUN_SCRIPT=flow/handoff.tcl LOG_DIR=$(abspath $$(@D)) RUN_LOG_NAME_STEM=views_$$$$corner \
	    > /dev/null || { tail -20 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	cp $(2)/$(3).gds $$(@D)/haboob.gds
	cp $(2)/$(3).v $$(@D)/haboob.v
	for corner in slow fast; do cp $(2)/$(3).spef $$(@D)/haboob_$$$$corner.spef; done
	HANDOFF_DIR=$$(@D) sta -no_init -exit flow/handoff_check.tcl > $$(@D)/check.log 2>&1 \
	  || { tail -20 $$(@D)/check.log; exit 1; }

$(HANDOFF_DIR)/$(1)/haboob_scan_chains.txt $(HANDOFF_DIR)/$(1)/haboob.scandef &: $(2)/$(3).gds scripts/scan_order.tcl \
  flow/scan.tcl
	@mkdir -p $$(@D)
	SCAN_DB=$(abspath $(2))/$(3).odb SCAN_DIR=$(abspath $$(@D)) $$(CHECK_LAYOUT) scripts/scan_order.tcl \
	  > $$(@D)/scan_order.log 2>&1 || { tail -20 $$(@D)/scan_order.log; exit 1; }

$(HANDOFF_DIR)/$(1)/README.rst: $(or $(5),flow/handoff_readme.rst)
	@mkdir -p $$(@D)
	cp $$< $$@

handoff: $(HANDOFF_DIR)/$(1)/haboob_slow.lib $(HANDOFF_DIR)/$(1)/README.rst $(HANDOFF_DIR)/$(1)/haboob_scan_chains.txt \
  $(HANDOFF_DIR)/$(1)/haboob.scandef
endef

$(eval $(call handoff-views,base,$(FLOW_RESULTS),6_final,$(BASE_PERIOD_PS)))
$(eval $(call handoff-views,summary,$(SUMMARY_DIR),7_summary,$(BASE_PERIOD_PS)))
$(eval $(call handoff-views,power,$(POWER_DIR),7_power,$(BASE_PERIOD_PS)))
$(eval $(call handoff-views,metal,$(METAL_DIR),8_metal,$(BASE_PERIOD_PS)))
$(eval $(call handoff-views,eco,$(ECO_DIR),7_eco,$(ECO_PERIOD_PS)))
