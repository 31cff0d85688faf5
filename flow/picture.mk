.PHONY: unit-picture

# placed base with the cells coloured by unit
UNIT_PICTURE ?= $(FLOW_BUILD)/haboob_units.png

$(UNIT_PICTURE): $(FLOW_RESULTS)/3_place.odb scripts/unit_picture.py
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/unit_picture.py $(FLOW_RESULTS)/3_place.def $@ \
	  > $(basename $@).log || (cat $(basename $@).log; exit 1)
	@cat $(basename $@).log

unit-picture: $(UNIT_PICTURE)
