# The twelve-peer derivative: the base's layout steps on its own RTL copy, settings and build folder
HABOOB12_BUILD = build/flow/haboob12
HABOOB12_RESULTS = $(HABOOB12_BUILD)/results/asap7/haboob/base
HABOOB12_STEPS = synth floorplan place cts grt route final picture routed-picture floorplan-check early equiv
HABOOB12_MAKE = $(MAKE) --no-print-directory DERIVATIVE=haboob12 SIGNOFF_CONFIG=signoff/haboob12.toml
HABOOB12_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config_haboob12.mk) WORK_HOME=$(abspath $(HABOOB12_BUILD)) \
	FLOW_BUILD=$(HABOOB12_BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) FLOW_HOME=$(FLOW_HOME)
HABOOB12_DIR = $(HABOOB12_BUILD)/spares
HABOOB12_ECO_DIR = build/flow/haboob12_eco
HABOOB12_BUMPS = signoff/haboob12_bumps.toml

.PHONY: $(addprefix haboob12-,$(HABOOB12_STEPS)) haboob12 haboob12-eco haboob12-bumps haboob12-eco-frozen

$(addprefix haboob12-,$(HABOOB12_STEPS)): haboob12-copy
	$(HABOOB12_MAKE) $(patsubst haboob12-%,%,$@)

# The stream-out technology file names its LEFs relative to the DEF's folder, so each stage after
# the flow gets one of its own: $(1) folder, $(2) stem.
define derivative-gds
$(1)/$(2).gds: $(1)/$(2).odb
	$(3) do-klayout_tech do-klayout OBJECTS_DIR=$$(abspath $(1))/objects RESULTS_DIR=$$(abspath $(1))
	GDS_ALLOW_EMPTY='$$(shell $(3) print-GDS_ALLOW_EMPTY | sed 's/^[^:]*: *//')' \
	  klayout -zz -rd design_name=haboob -rd in_def=$(1)/$(2).def \
	  -rd in_files="$$(shell $(3) print-GDSOAS_FILES | sed 's/^[^:]*: *//')" \
	  -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$(1)/objects/klayout.lyt \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/$(2)_gds.log 2>&1 || (tail -20 $(1)/$(2)_gds.log; exit 1)
endef

# spare cell clusters on the routed derivative, which then is haboob12
$(HABOOB12_DIR)/7_spares.odb: $(HABOOB12_RESULTS)/6_final.gds flow/spares.tcl flow/scan.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(@D)
	CORE_PERIOD_PS=$(BASE_PERIOD_PS) SPARE_START_DB=$(abspath $(HABOOB12_RESULTS))/6_final.odb \
	  SPARE_START_SPEF=$(abspath $(HABOOB12_RESULTS))/6_final.spef \
	  SPARE_SCAN_INTENT=$(abspath $(HABOOB12_RESULTS))/4_cts_scan_intent.txt SPARE_OUT=$(abspath $(@D))/7_spares \
	  SPARE_CHAIN_SPREAD=$(SUMMARY_CHAIN_SPREAD) \
	  $(HABOOB12_FLOW_MAKE) run RUN_SCRIPT=flow/spares.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=7_spares \
	  > /dev/null || (tail -40 $(@D)/7_spares.log; exit 1)
	@grep -E "^(spare|clusters|core_clk|nets|other|after routing)" $(@D)/7_spares.rpt

$(eval $(call derivative-gds,$(HABOOB12_DIR),7_spares,$$(HABOOB12_FLOW_MAKE)))

haboob12: $(HABOOB12_DIR)/7_spares.gds

# feed points of the IR analysis on the derivative's own outline
haboob12-bumps: haboob12-final
	python3 scripts/bump_sources.py $(HABOOB12_RESULTS)/6_final.def $(HABOOB12_BUMPS)

# Timing round at the raised clock on haboob12's routed database, counted against its own cells.
$(HABOOB12_ECO_DIR)/cells.tsv: $(HABOOB12_DIR)/7_spares.gds flow/cell_table.tcl
	@mkdir -p $(@D)
	TABLE_DB=$(HABOOB12_DIR)/7_spares.odb TABLE_OUT=$@ $(LAYOUT_TOOL) -exit flow/cell_table.tcl > $(@D)/cells.log 2>&1 \
	  || (tail -20 $(@D)/cells.log; exit 1)

$(HABOOB12_ECO_DIR)/7_eco.odb: $(HABOOB12_ECO_DIR)/cells.tsv flow/eco.tcl $(FLOW_CONSTRAINTS)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) ECO_START_DB=$(abspath $(HABOOB12_DIR))/7_spares.odb \
	  ECO_START_SPEF=$(abspath $(HABOOB12_DIR))/7_spares.spef ECO_SPARES=$(abspath $(HABOOB12_DIR))/7_spares.spares.tsv \
	  ECO_BASE_CELLS=$(abspath $<) ECO_DIR=$(abspath $(@D)) \
	  $(HABOOB12_FLOW_MAKE) run RUN_SCRIPT=flow/eco.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=7_eco > /dev/null \
	  || (tail -40 $(@D)/7_eco.log; exit 1)
	@grep -E "^(touched|slvt|eco|the base)" $(@D)/7_eco_round.rpt

$(eval $(call derivative-gds,$(HABOOB12_ECO_DIR),7_eco,$$(HABOOB12_FLOW_MAKE)))

haboob12-eco: $(HABOOB12_ECO_DIR)/7_eco.gds

# hand-off views of both levels
$(eval $(call handoff-views,haboob12,$(HABOOB12_DIR),7_spares,$(BASE_PERIOD_PS),flow/handoff_readme_haboob12.rst))
$(eval $(call handoff-views,haboob12_eco,$(HABOOB12_ECO_DIR),7_eco,$(ECO_PERIOD_PS),flow/handoff_readme_haboob12.rst))

# The round at 975 MHz touched no cell, so its layout is its start's, which the sign-off's frozen
# check will not compare with itself (signoff/pending). This check stands in while that holds.
HABOOB12_FROZEN_START ?= $(HABOOB12_DIR)/7_spares.def
haboob12-eco-frozen:
	@for file in $(HABOOB12_ECO_DIR)/7_eco.def $(HABOOB12_FROZEN_START); do \
	  test -f $$file || { echo "FAIL frozen: no $$file"; exit 1; }; \
	done
	@if cmp -s $(HABOOB12_ECO_DIR)/7_eco.def $(HABOOB12_FROZEN_START); then \
	  echo "PASS frozen: haboob12_eco's routed DEF equals $(HABOOB12_FROZEN_START) byte for byte"; \
	else \
	  echo "FAIL frozen: haboob12_eco's routed DEF differs from $(HABOOB12_FROZEN_START), so the round changed the layout and the sign-off's frozen check applies"; \
	  exit 1; \
	fi
