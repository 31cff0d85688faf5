# The wide-memory derivative: the base's layout steps on its own RTL copy, settings and build folder
HABOOB_V256_BUILD = build/flow/haboob_v256
HABOOB_V256_RESULTS = $(HABOOB_V256_BUILD)/results/asap7/haboob/base
HABOOB_V256_STEPS = synth floorplan place cts grt route final picture routed-picture floorplan-check early equiv
HABOOB_V256_MAKE = $(MAKE) --no-print-directory DERIVATIVE=haboob_v256 SIGNOFF_CONFIG=signoff/haboob_v256.toml
HABOOB_V256_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config_haboob_v256.mk) WORK_HOME=$(abspath $(HABOOB_V256_BUILD)) \
	FLOW_BUILD=$(HABOOB_V256_BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) FLOW_HOME=$(FLOW_HOME)
HABOOB_V256_DIR = $(HABOOB_V256_BUILD)/spares
HABOOB_V256_BUMPS = signoff/haboob_v256_bumps.toml

.PHONY: $(addprefix haboob_v256-,$(HABOOB_V256_STEPS)) haboob_v256 haboob_v256-bumps

$(addprefix haboob_v256-,$(HABOOB_V256_STEPS)): haboob_v256-copy
	$(HABOOB_V256_MAKE) $(patsubst haboob_v256-%,%,$@)

# spare cell clusters on the routed derivative, which then is haboob_v256
$(HABOOB_V256_DIR)/7_spares.odb: $(HABOOB_V256_RESULTS)/6_final.gds flow/spares.tcl flow/scan.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(@D)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) SPARE_START_DB=$(abspath $(HABOOB_V256_RESULTS))/6_final.odb \
	  SPARE_START_SPEF=$(abspath $(HABOOB_V256_RESULTS))/6_final.spef \
	  SPARE_SCAN_INTENT=$(abspath $(HABOOB_V256_RESULTS))/4_cts_scan_intent.txt SPARE_OUT=$(abspath $(@D))/7_spares \
	  SPARE_CHAIN_SPREAD=$(SUMMARY_CHAIN_SPREAD) \
	  $(HABOOB_V256_FLOW_MAKE) run RUN_SCRIPT=flow/spares.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=7_spares \
	  > /dev/null || (tail -40 $(@D)/7_spares.log; exit 1)
	@grep -E "^(spare|clusters|core_clk|nets|other|after routing)" $(@D)/7_spares.rpt

$(eval $(call derivative-gds,$(HABOOB_V256_DIR),7_spares,$$(HABOOB_V256_FLOW_MAKE)))

haboob_v256: $(HABOOB_V256_DIR)/7_spares.gds

# feed points of the IR analysis on the derivative's own outline
haboob_v256-bumps: haboob_v256-final
	python3 scripts/bump_sources.py $(HABOOB_V256_RESULTS)/6_final.def $(HABOOB_V256_BUMPS)

# hand-off views
$(eval $(call handoff-views,haboob_v256,$(HABOOB_V256_DIR),7_spares,$(ECO_PERIOD_PS),flow/handoff_readme_haboob_v256.rst,$(HABOOB_V256_FLOW_MAKE)))
