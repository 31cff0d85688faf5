POWER_DIR = $(FLOW_BUILD)/power
POWER_CELL_LIMIT = 800
POWER_HOLD_MARGIN_PS = 15
POWER_MACRO_HOLD_MARGIN_PS = 10
POWER_SETUP_MARGIN_PS = 0

.PHONY: power

# macro clock gates of the doubly patched netlist, each with its macro pin and enable
$(POWER_DIR)/gates.tsv: $(POWER_SYNTH)/haboob.v scripts/power_gates.py
	@mkdir -p $(@D)
	python3 scripts/power_gates.py $< --table $@

# the clock gates on the routed summary revision
$(POWER_DIR)/7_power_gates.odb: $(POWER_DIR)/gates.tsv $(SUMMARY_DIR)/7_summary.gds flow/power_eco.tcl flow/scan.tcl \
  $(FLOW_CONSTRAINTS)
	CORE_PERIOD_PS=$(BASE_PERIOD_PS) ECO_START_DB=$(abspath $(SUMMARY_DIR))/7_summary.odb \
	  ECO_START_SPEF=$(abspath $(SUMMARY_DIR))/7_summary.spef ECO_GATES=$(abspath $<) ECO_OUT=$(abspath $(@D))/7_power_gates \
	  ECO_CELL_LIMIT=$(POWER_CELL_LIMIT) ECO_HOLD_MARGIN_PS=$(POWER_HOLD_MARGIN_PS) \
	  ECO_MACRO_HOLD_MARGIN_PS=$(POWER_MACRO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(POWER_SETUP_MARGIN_PS) \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/power_eco.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=7_power_gates \
	  > /dev/null || (tail -40 $(@D)/7_power_gates.log; exit 1)
	@grep -E "^(gates|test|repair|macro|hold|touched|slvt|start|before routing|after routing|other)" $(@D)/7_power_gates.rpt

# spare cell clusters in the gaps of the gated revision, which then is haboob_power
$(POWER_DIR)/7_power.odb: $(POWER_DIR)/7_power_gates.odb flow/spares.tcl flow/scan.tcl $(FLOW_CONSTRAINTS)
	CORE_PERIOD_PS=$(BASE_PERIOD_PS) SPARE_START_DB=$(abspath $<) SPARE_START_SPEF=$(abspath $(@D))/7_power_gates.spef \
	  SPARE_SCAN_INTENT=$(abspath $(SUMMARY_DIR))/7_summary.scan_intent.txt SPARE_OUT=$(abspath $(@D))/7_power \
	  SPARE_CHAIN_SPREAD=$(SUMMARY_CHAIN_SPREAD) \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/spares.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=7_power \
	  > /dev/null || (tail -40 $(@D)/7_power.log; exit 1)
	@grep -E "^(spare|clusters|core_clk|nets|other|after routing)" $(@D)/7_power.rpt

# The stream-out technology file names its LEFs relative to the DEF's folder, so the revision
# gets one of its own.
$(POWER_DIR)/7_power.gds: $(POWER_DIR)/7_power.odb
	$(FLOW_MAKE) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(@D))/objects RESULTS_DIR=$(abspath $(@D))
	GDS_ALLOW_EMPTY='$(shell $(FLOW_MAKE) print-GDS_ALLOW_EMPTY | sed 's/^[^:]*: *//')' \
	  klayout -zz -rd design_name=haboob -rd in_def=$(@D)/7_power.def \
	  -rd in_files="$(shell $(FLOW_MAKE) print-GDSOAS_FILES | sed 's/^[^:]*: *//')" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/7_power_gds.log 2>&1 || (tail -20 $(@D)/7_power_gds.log; exit 1)

power: $(POWER_DIR)/7_power.gds
