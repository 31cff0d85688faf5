VIEWS_BUILD ?= build/views
VIEWS_STA ?= sta -no_init -exit
VIEWS_TOLERANCE_PS = 5
VIEWS_LOAD = $(shell sed -n 's/^set_load \([0-9.]*\) .*/\1/p' constraints/haboob.sdc)
views-libs = $(shell $(or $(2),$(FLOW_MAKE)) print-$(1)_LIB_FILES | sed 's/^[^:]*: *//')

.PHONY: views-check views-timing views-abstract

# Timing model of one revision and corner against the block's own timing: $(1) revision,
# $(2) corner, $(3) database without its extension, $(4) core period, $(5) library list, $(6) the
# flow call of a level with its own macros.
# Each pair of tables is made once without a driving cell, as the model is written, and once
# with the constraints' driving cell.
define views-timing
.PHONY: views-timing-$(1)-$(2)
views-timing-$(1)-$(2):
	@for file in $(3).odb $(3).spef $(HANDOFF_DIR)/$(1)/haboob_$(2).lib; do \
	  test -f $$$$file || { echo "FAIL views: no $$$$file"; exit 1; }; \
	done
	@test -n "$$(VIEWS_LOAD)" || { echo "FAIL views: no set_load in constraints/haboob.sdc"; exit 1; }
	@status=0; for drive in none constraints; do \
	  dir=$(VIEWS_BUILD)/$(1)_$(2)_$$$$drive; mkdir -p $$$$dir; \
	  export VIEWS_DRIVE=$$$$drive VIEWS_LOAD=$$(VIEWS_LOAD) CORE_PERIOD_PS=$(4) \
	    VIEWS_LIBS="$$(call views-libs,$(5),$(6))"; \
	  VIEWS_SIDE=model VIEWS_MODEL=$(HANDOFF_DIR)/$(1)/haboob_$(2).lib VIEWS_TABLE=$$$$dir/model.tsv \
	    $$(VIEWS_STA) scripts/compare_views.tcl > $$$$dir/model.log 2>&1 \
	    || { tail -5 $$$$dir/model.log; echo "FAIL views: $(1) $(2) model not timed"; status=1; continue; }; \
	  VIEWS_SIDE=block VIEWS_DB=$(3).odb VIEWS_SPEF=$(3).spef VIEWS_TABLE=$$$$dir/block.tsv \
	    $$(CHECK_LAYOUT) scripts/compare_views.tcl > $$$$dir/block.log 2>&1 \
	    || { tail -5 $$$$dir/block.log; echo "FAIL views: $(1) $(2) block not timed"; status=1; continue; }; \
	  python3 scripts/compare_views.py --tolerance $$(VIEWS_TOLERANCE_PS) \
	    --title "$(1) $(2), driving cell $$$$drive" $$$$dir/block.tsv $$$$dir/model.tsv \
	    | tee $$$$dir/compare.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$$$status

views-timing: views-timing-$(1)-$(2)
endef

$(eval $(call views-timing,base,slow,$(FLOW_RESULTS)/6_final,$(BASE_PERIOD_PS),SLOW))
$(eval $(call views-timing,base,fast,$(FLOW_RESULTS)/6_final,$(BASE_PERIOD_PS),FAST))
$(eval $(call views-timing,summary,slow,$(SUMMARY_DIR)/7_summary,$(BASE_PERIOD_PS),SLOW))
$(eval $(call views-timing,summary,fast,$(SUMMARY_DIR)/7_summary,$(BASE_PERIOD_PS),FAST))
$(eval $(call views-timing,power,slow,$(POWER_DIR)/7_power,$(BASE_PERIOD_PS),SLOW))
$(eval $(call views-timing,power,fast,$(POWER_DIR)/7_power,$(BASE_PERIOD_PS),FAST))
$(eval $(call views-timing,metal,slow,$(METAL_DIR)/8_metal,$(BASE_PERIOD_PS),SLOW))
$(eval $(call views-timing,metal,fast,$(METAL_DIR)/8_metal,$(BASE_PERIOD_PS),FAST))
$(eval $(call views-timing,eco,slow,$(ECO_DIR)/7_eco,$(ECO_PERIOD_PS),SLOW))
$(eval $(call views-timing,eco,fast,$(ECO_DIR)/7_eco,$(ECO_PERIOD_PS),FAST))
$(eval $(call views-timing,fast,slow,$(FAST_DIR)/8_fast,$(FAST_PERIOD_PS),SLOW))
$(eval $(call views-timing,fast,fast,$(FAST_DIR)/8_fast,$(FAST_PERIOD_PS),FAST))

# abstract of one revision against its routed DEF: $(1) revision, $(2) DEF, $(3) bump file where
# the outline is not the base's
define views-abstract
.PHONY: views-abstract-$(1)
views-abstract-$(1):
	@for file in $(2) $(HANDOFF_DIR)/$(1)/haboob.lef $(or $(3),$$(BUMP_SOURCES)); do \
	  test -f $$$$file || { echo "FAIL views: no $$$$file"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_BUILD)
	@python3 scripts/check_abstract.py $$(addprefix --lef ,$$(CHECK_LEFS)) --bumps $(or $(3),$$(BUMP_SOURCES)) \
	  $(HANDOFF_DIR)/$(1)/haboob.lef $(2) > $(VIEWS_BUILD)/abstract_$(1).log; \
	  status=$$$$?; grep -vE "^layer " $(VIEWS_BUILD)/abstract_$(1).log; exit $$$$status

views-abstract: views-abstract-$(1)
endef

$(eval $(call views-abstract,base,$(FLOW_RESULTS)/6_final.def))
$(eval $(call views-abstract,summary,$(SUMMARY_DIR)/7_summary.def))
$(eval $(call views-abstract,power,$(POWER_DIR)/7_power.def))
$(eval $(call views-abstract,metal,$(METAL_DIR)/8_metal.def))
$(eval $(call views-abstract,eco,$(ECO_DIR)/7_eco.def))
$(eval $(call views-abstract,fast,$(FAST_DIR)/8_fast.def))

# the twelve-peer derivative and its round
$(eval $(call views-timing,haboob12,slow,$(HABOOB12_DIR)/7_spares,$(BASE_PERIOD_PS),SLOW))
$(eval $(call views-timing,haboob12,fast,$(HABOOB12_DIR)/7_spares,$(BASE_PERIOD_PS),FAST))
$(eval $(call views-timing,haboob12_eco,slow,$(HABOOB12_ECO_DIR)/7_eco,$(ECO_PERIOD_PS),SLOW))
$(eval $(call views-timing,haboob12_eco,fast,$(HABOOB12_ECO_DIR)/7_eco,$(ECO_PERIOD_PS),FAST))
$(eval $(call views-abstract,haboob12,$(HABOOB12_DIR)/7_spares.def,$(HABOOB12_BUMPS)))
$(eval $(call views-abstract,haboob12_eco,$(HABOOB12_ECO_DIR)/7_eco.def,$(HABOOB12_BUMPS)))

# the wide-memory derivative
$(eval $(call views-timing,haboob_v256,slow,$(HABOOB_V256_DIR)/7_spares,$(ECO_PERIOD_PS),SLOW,$$(HABOOB_V256_FLOW_MAKE)))
$(eval $(call views-timing,haboob_v256,fast,$(HABOOB_V256_DIR)/7_spares,$(ECO_PERIOD_PS),FAST,$$(HABOOB_V256_FLOW_MAKE)))
$(eval $(call views-abstract,haboob_v256,$(HABOOB_V256_DIR)/7_spares.def,$(HABOOB_V256_BUMPS)))

# Every view check runs, so that one miss does not hide another. The views are no
# prerequisite: a check never starts the layout flow, and a missing view fails it.
VIEWS_CHECKS = views-timing-base-slow views-timing-base-fast views-timing-summary-slow views-timing-summary-fast \
	views-timing-power-slow views-timing-power-fast views-timing-metal-slow views-timing-metal-fast \
	views-timing-eco-slow views-timing-eco-fast views-timing-fast-slow views-timing-fast-fast \
	views-abstract-base views-abstract-summary views-abstract-power views-abstract-metal views-abstract-eco \
	views-abstract-fast views-timing-haboob12-slow views-timing-haboob12-fast views-timing-haboob12_eco-slow \
	views-timing-haboob12_eco-fast views-abstract-haboob12 views-abstract-haboob12_eco views-timing-haboob_v256-slow \
	views-timing-haboob_v256-fast views-abstract-haboob_v256
views-check:
	@status=0; for check in $(VIEWS_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status
