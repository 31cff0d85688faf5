SUMMARY_DIR = $(FLOW_BUILD)/summary
SUMMARY_CELL_LIMIT = 800
SUMMARY_HOLD_MARGIN_PS = 15
SUMMARY_SETUP_MARGIN_PS = 0
SUMMARY_CHAIN_SPREAD = 40

.PHONY: summary

# logic patch from the frozen and the patched netlists, against the routed base
$(SUMMARY_DIR)/patch.tcl: $(SUMMARY_SYNTH)/haboob.v $(FLOW_BUILD)/synth/haboob.v $(FLOW_RESULTS)/6_final.gds \
  scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --frozen $(FLOW_BUILD)/synth/haboob.v --patched $(SUMMARY_SYNTH)/haboob.v \
	  --routed $(FLOW_RESULTS)/6_final.v --liberty $(EQUIV_LIBS) --tcl $@ --report $(@D)/patch.rpt

# the functional ECO on the routed base; above SUMMARY_CELL_LIMIT touched cells it stops with an
# error and writes no database
$(SUMMARY_DIR)/7_summary.odb: $(SUMMARY_DIR)/patch.tcl flow/summary_eco.tcl flow/scan.tcl $(FLOW_CONSTRAINTS)
	ECO_START_DB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_START_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
	  ECO_PATCH=$(abspath $<) ECO_SCAN_INTENT=$(abspath $(FLOW_RESULTS))/4_cts_scan_intent.txt \
	  ECO_OUT=$(abspath $(@D))/7_summary ECO_HOLD_MARGIN_PS=$(SUMMARY_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(SUMMARY_SETUP_MARGIN_PS) \
	  ECO_CELL_LIMIT=$(SUMMARY_CELL_LIMIT) \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/summary_eco.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=7_summary \
	  > /dev/null || (tail -40 $(@D)/7_summary.log; exit 1)
	@grep -E "^(patch|dead|core_clk|hold|touched|slvt|before routing|after routing)" $(@D)/7_summary.rpt
	python3 scripts/skew_summary.py $(@D)/7_summary.skew.rpt | tee $(@D)/7_summary.skew.txt

# The stream-out technology file names its LEFs relative to the DEF's folder, so the revision
# gets one of its own.
$(SUMMARY_DIR)/7_summary.gds: $(SUMMARY_DIR)/7_summary.odb
	$(FLOW_MAKE) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(@D))/objects RESULTS_DIR=$(abspath $(@D))
	GDS_ALLOW_EMPTY='$(shell $(FLOW_MAKE) print-GDS_ALLOW_EMPTY | sed 's/^[^:]*: *//')' \
	  klayout -zz -rd design_name=haboob -rd in_def=$(@D)/7_summary.def \
	  -rd in_files="$(shell $(FLOW_MAKE) print-GDSOAS_FILES | sed 's/^[^:]*: *//')" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/7_summary_gds.log 2>&1 || (tail -20 $(@D)/7_summary_gds.log; exit 1)

summary: $(SUMMARY_DIR)/7_summary.gds
