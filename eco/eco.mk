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

# Power change: the patched copy with the patches of eco/summary and then those of eco/power
POWER_COPY = build/power
POWER_PATCHES = $(SUMMARY_PATCHES) $(sort $(wildcard eco/power/*.patch))
POWER_RTL = $(addprefix $(POWER_COPY)/,$(FLOW_RTL))
POWER_SYNTH = $(POWER_COPY)/synth

.PHONY: power-copy power-synth

$(POWER_RTL) $(POWER_COPY)/design.json &: $(POWER_PATCHES) eco/make_copy.py design.json \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
	python3 eco/make_copy.py $(POWER_COPY) $(POWER_PATCHES)

power-copy: $(POWER_COPY)/design.json

# synthesis of the doubly patched copy with the frozen script and constraints
$(eval $(call flow-stamp,power_synth,$(POWER_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc),,$(POWER_RTL) $(SYNTH_VERSION)))
$(POWER_SYNTH)/haboob.v: $(FLOW_STAMPS)/power_synth.hash
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(@D) $(FLOW_SYNTH_SDC) $(POWER_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

power-synth: $(POWER_SYNTH)/haboob.v

# Terminator sequence number: the doubly patched copy with the patches of eco/metal added
METAL_COPY = build/metal
METAL_PATCHES = $(POWER_PATCHES) $(sort $(wildcard eco/metal/*.patch))
METAL_RTL = $(addprefix $(METAL_COPY)/,$(FLOW_RTL))
METAL_SYNTH = $(METAL_COPY)/synth

.PHONY: metal-copy metal-synth model-test-metal

$(METAL_RTL) $(METAL_COPY)/design.json &: $(METAL_PATCHES) eco/make_copy.py design.json \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
	python3 eco/make_copy.py $(METAL_COPY) $(METAL_PATCHES)

metal-copy: $(METAL_COPY)/design.json

# the patched model's tests, on the copy's own case files
model-test-metal: metal-copy
	cd $(METAL_COPY) && python3 -m pytest -q -p no:cacheprovider model

# synthesis of the triply patched copy with the frozen script and constraints
$(eval $(call flow-stamp,metal_synth,$(METAL_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc),,$(METAL_RTL) $(SYNTH_VERSION)))
$(METAL_SYNTH)/haboob.v: $(FLOW_STAMPS)/metal_synth.hash
	@mkdir -p $(@D)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(@D) $(FLOW_SYNTH_SDC) $(METAL_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -40 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

metal-synth: $(METAL_SYNTH)/haboob.v
