.PHONY: unit-picture summary-pictures

# placed base with the cells coloured by unit
UNIT_PICTURE ?= $(FLOW_BUILD)/haboob_units.png

$(UNIT_PICTURE): $(FLOW_RESULTS)/3_place.odb scripts/unit_picture.py
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/unit_picture.py $(FLOW_RESULTS)/3_place.def $@ \
	  > $(basename $@).log || (cat $(basename $@).log; exit 1)
	@cat $(basename $@).log

unit-picture: $(UNIT_PICTURE)

# the egress region before and after the functional ECO, with the removed and the added cells
SUMMARY_PICTURE_AREA = 150,95,293.76,140

$(FLOW_BUILD)/summary_before.png $(FLOW_BUILD)/summary_after.png &: $(SUMMARY_DIR)/7_summary.odb scripts/region_picture.py
	FLOW_HOME=$(FLOW_HOME) python3 scripts/region_picture.py $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/summary_before.png \
	  --cells $(SUMMARY_DIR)/7_summary.removed.tsv --area $(SUMMARY_PICTURE_AREA)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/region_picture.py $(SUMMARY_DIR)/7_summary.def $(FLOW_BUILD)/summary_after.png \
	  --cells $(SUMMARY_DIR)/7_summary.added.tsv --area $(SUMMARY_PICTURE_AREA)

summary-pictures: $(FLOW_BUILD)/summary_before.png $(FLOW_BUILD)/summary_after.png
