# Functional ECO: the frozen sources with the patches of eco/summary applied, in a copy under build/
SUMMARY_COPY = build/summary
SUMMARY_PATCHES = $(sort $(wildcard eco/summary/*.patch))
SUMMARY_RTL = $(addprefix $(SUMMARY_COPY)/,$(FLOW_RTL))
SUMMARY_SYNTH = $(SUMMARY_COPY)/synth

.PHONY: summary-copy summary-synth

# The copy writes only files whose content changed, so the recipe may run on every call.
$(SUMMARY_RTL) $(SUMMARY_COPY)/design.json &: $(SUMMARY_PATCHES) eco/make_copy.py design.json \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
	python3 eco/make_copy.py $(SUMMARY_COPY) $(SUMMARY_PATCHES)

summary-copy: $(SUMMARY_COPY)/design.json

# synthesis of the patched copy with the frozen script and constraints
$(eval $(call flow-stamp,summary_synth,$(SUMMARY_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc),,$(SUMMARY_RTL) $(SYNTH_VERSION)))
$(SUMMARY_SYNTH)/haboob.v: $(FLOW_STAMPS)/summary_synth.hash
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(@D) $(FLOW_SYNTH_SDC) $(SUMMARY_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

summary-synth: $(SUMMARY_SYNTH)/haboob.v
