METAL_DIR = $(FLOW_BUILD)/metal
MASK_THREADS = 4

.PHONY: metal masks masks-demo metal-picture

# the sequence number on spare cells of the routed power revision, by metal and via layers only
$(METAL_DIR)/8_metal.odb: $(POWER_DIR)/7_power.gds flow/metal_eco.tcl flow/scan.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(@D)
	CORE_PERIOD_PS=$(BASE_PERIOD_PS) METAL_START_DB=$(abspath $(POWER_DIR))/7_power.odb \
	  METAL_START_SPEF=$(abspath $(POWER_DIR))/7_power.spef METAL_SPARES=$(abspath $(POWER_DIR))/7_power.spares.tsv \
	  METAL_OUT=$(abspath $(@D))/8_metal \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/metal_eco.tcl LOG_DIR=$(abspath $(@D)) RUN_LOG_NAME_STEM=8_metal \
	  > /dev/null || (tail -40 $(@D)/8_metal.log; exit 1)
	@grep -E "^(anchors|masked|spares|nets|cells|new paths|count flop|after routing)" $(@D)/8_metal.rpt

# The stream-out technology file names its LEFs relative to the DEF's folder, so the revision
# gets one of its own.
$(METAL_DIR)/8_metal.gds: $(METAL_DIR)/8_metal.odb
	$(FLOW_MAKE) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(@D))/objects RESULTS_DIR=$(abspath $(@D))
	GDS_ALLOW_EMPTY='$(shell $(FLOW_MAKE) print-GDS_ALLOW_EMPTY | sed 's/^[^:]*: *//')' \
	  klayout -zz -rd design_name=haboob -rd in_def=$(@D)/8_metal.def \
	  -rd in_files="$(shell $(FLOW_MAKE) print-GDSOAS_FILES | sed 's/^[^:]*: *//')" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/8_metal_gds.log 2>&1 || (tail -20 $(@D)/8_metal_gds.log; exit 1)

# the mask list: layers that differ from the power revision, every one a metal or via layer below
# the power grid's own
$(METAL_DIR)/masks.txt: $(METAL_DIR)/8_metal.gds $(POWER_DIR)/7_power.gds scripts/mask_layers.py
	python3 scripts/mask_layers.py $(POWER_DIR)/7_power.gds $< --layers $(FLOW_PLATFORM)/KLayout/asap7.lyp \
	  --keep V7 M8 V8 M9 --threads $(MASK_THREADS) --report $@

metal: $(METAL_DIR)/8_metal.gds $(METAL_DIR)/masks.txt
masks: $(METAL_DIR)/masks.txt

# the power revision with one V0 cut added at the die centre, which the mask list must refuse
MASK_DEMO_DIR = $(METAL_DIR)/v0_demo
$(MASK_DEMO_DIR)/7_power_v0.gds: $(POWER_DIR)/7_power.gds
	@mkdir -p $(@D)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(18, 0)).insert(db.DBox(146.88, 92.88, 146.898, 92.898)); \
	  layout.write(sys.argv[2])' $< $@

# passes only when the mask check fails on that pair (exit 1)
masks-demo: $(MASK_DEMO_DIR)/7_power_v0.gds $(POWER_DIR)/7_power.gds scripts/mask_layers.py
	python3 scripts/mask_layers.py $(POWER_DIR)/7_power.gds $< --layers $(FLOW_PLATFORM)/KLayout/asap7.lyp \
	  --keep V7 M8 V8 M9 --threads $(MASK_THREADS) --report $(MASK_DEMO_DIR)/masks.txt; status=$$?; \
	  echo "mask check on one added V0 cut: exit $$status"; test $$status -eq 1

# spare cells over the whole die, free and used by the metal change
$(FLOW_BUILD)/metal_spares.png: $(METAL_DIR)/8_metal.odb scripts/region_picture.py
	tail -n +2 $(METAL_DIR)/8_metal.mapping.tsv | cut -f3 > $(METAL_DIR)/8_metal.used.txt
	FLOW_HOME=$(FLOW_HOME) python3 scripts/region_picture.py $(METAL_DIR)/8_metal.def $@ \
	  --cells $(POWER_DIR)/7_power.spares.tsv --second $(METAL_DIR)/8_metal.used.txt --area 0,0,293.76,185.76 --width 1200

metal-picture: $(FLOW_BUILD)/metal_spares.png
