FAST_DIR = $(FLOW_BUILD)/fast
FAST_PERIOD_PS = 952.4
FAST_SETUP_MARGIN_PS = 2
FAST_HOLD_MARGIN_PS = 8

# steps of each ECO round of the speed grade, in order
FAST_ROUNDS = 1
FAST_STEPS_1 = hold_branch vt_swap path_swap size hold
FAST_LAST = $(FAST_DIR)/8_$(lastword $(FAST_ROUNDS))_round

.PHONY: fast fast-endpoints

# failing endpoints by path class at the grade's period: $(1) report, $(2) database without extension
define fast-endpoints
$(1): $(2).odb scripts/endpoint_classes.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $$(@D)
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) ENDPOINT_DB=$(abspath $(2)).odb ENDPOINT_SPEF=$(abspath $(2)).spef \
	  ENDPOINT_REPORT=$(abspath $(1)) $(FLOW_MAKE) run RUN_SCRIPT=scripts/endpoint_classes.tcl \
	  LOG_DIR=$(abspath $$(@D)) RUN_LOG_NAME_STEM=$$(basename $$(notdir $(1))) > /dev/null \
	  || (tail -20 $$(basename $(1)).log; exit 1)
	@grep -E "endpoints" $(1)
endef

$(eval $(call fast-endpoints,$(FAST_DIR)/base_endpoints.rpt,$(METAL_DIR)/8_metal))
$(eval $(call fast-endpoints,$(FAST_DIR)/8_fast_endpoints.rpt,$(FAST_DIR)/8_fast))

# One ECO round on the database of the round before, the routed metal revision for the first:
# $(1) round, $(2) database of the round before without extension. Every round counts its changes
# against the frozen base's cell table, which the functional ECO writes, and stops with an error,
# writing no database, where they exceed 4% of the base's standard cells.
define fast-round
$(FAST_DIR)/8_$(1)_round.odb: $(2).odb flow/fast_eco.tcl $(FLOW_CONSTRAINTS) | $(FAST_DIR)/base_endpoints.rpt
	@mkdir -p $$(@D)
	$(if $(filter 1,$(1)),cp $(SUMMARY_DIR)/7_summary.base_cells.tsv $(FAST_DIR)/base_cells.tsv)
	ECO_START_DB=$(abspath $(2)).odb ECO_START_SPEF=$(abspath $(2)).spef \
	  ECO_BASE_CELLS=$(abspath $(FAST_DIR))/base_cells.tsv ECO_SPARES=$(abspath $(POWER_DIR))/7_power.spares.tsv \
	  ECO_OUT=$(abspath $(FAST_DIR))/8_$(1)_round \
	  CORE_PERIOD_PS=$(FAST_PERIOD_PS) ECO_STEPS="$(FAST_STEPS_$(1))" \
	  ECO_SETUP_MARGIN_PS=$(FAST_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(FAST_HOLD_MARGIN_PS) \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/fast_eco.tcl LOG_DIR=$(abspath $(FAST_DIR)) \
	  RUN_LOG_NAME_STEM=8_$(1)_round > /dev/null || (tail -40 $(FAST_DIR)/8_$(1)_round.log; exit 1)
	@grep -E "^(hold|path|touched|slvt|before routing|after routing)" $(FAST_DIR)/8_$(1)_round.rpt
endef

$(eval $(call fast-round,1,$(METAL_DIR)/8_metal))
$(foreach round,$(wordlist 2,$(words $(FAST_ROUNDS)),$(FAST_ROUNDS)),\
  $(eval $(call fast-round,$(round),$(FAST_DIR)/8_$(word $(round),0 $(FAST_ROUNDS))_round)))

# the last round is the revision
$(FAST_DIR)/8_fast.odb: $(FAST_LAST).odb
	for kind in odb def v spef; do cp $(FAST_LAST).$$kind $(FAST_DIR)/8_fast.$$kind; done

# The stream-out technology file names its LEFs relative to the DEF's folder, so the revision
# gets one of its own.
$(FAST_DIR)/8_fast.gds: $(FAST_DIR)/8_fast.odb
	$(FLOW_MAKE) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(@D))/objects RESULTS_DIR=$(abspath $(@D))
	GDS_ALLOW_EMPTY='$(shell $(FLOW_MAKE) print-GDS_ALLOW_EMPTY | sed 's/^[^:]*: *//')' \
	  klayout -zz -rd design_name=haboob -rd in_def=$(@D)/8_fast.def \
	  -rd in_files="$(shell $(FLOW_MAKE) print-GDSOAS_FILES | sed 's/^[^:]*: *//')" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/8_fast_gds.log 2>&1 || (tail -20 $(@D)/8_fast_gds.log; exit 1)

fast: $(FAST_DIR)/8_fast.gds $(FAST_DIR)/8_fast_endpoints.rpt
fast-endpoints: $(FAST_DIR)/base_endpoints.rpt

$(eval $(call handoff-views,fast,$(FAST_DIR),8_fast,$(FAST_PERIOD_PS)))
