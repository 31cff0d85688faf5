SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/haboob.toml

include tools/tools.mk
include flow/flow.mk
include flow/picture.mk
include eco/eco.mk
include derivative/derivative.mk
include flow/summary.mk
include flow/power.mk
include flow/metal.mk
include flow/eco.mk
include flow/fast.mk
include flow/bumps.mk
include flow/haboob12.mk
include flow/haboob_v256.mk
include models/model.mk
include tools/equiv.mk
include tools/equiv_demo.mk
include tools/mutant_proof.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: ci bench bench-summary bench-power bench-metal model-test floorplan-check early

# reference model self-checks
model-test:
	python3 -m pytest -q -p no:cacheprovider model

# the sign-off command's checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# the patched copy's bench, which checks every terminator's summary
bench-summary: summary-copy
	signoff run signoff/haboob_summary.toml --only lock,design,bench

# the doubly patched copy's bench, the summary's bench on the gated macro clocks
bench-power: power-copy summary-copy
	signoff run signoff/haboob_power.toml --only lock,design,bench

# the triply patched copy's bench, which also checks every terminator's sequence number
bench-metal: metal-copy power-copy summary-copy
	signoff run signoff/haboob_metal.toml --only lock,design,bench

# floorplan and scan targets on the placed design
floorplan-check: place
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --package $(firstword $(FLOW_RTL)) $(FLOW_RESULTS)/3_3_place_gp.def

# constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def

# The twelve-peer derivative's placement checks run in make signoff, which leaves CI room for those of
# the wide-memory derivative within its 20 minutes.
ci: model-test model-test-metal model-test-haboob12 bench bench-summary bench-power bench-metal bench-haboob12 \
	bench-haboob_v256 mutant-proof-queue check-latency place floorplan-check equiv early haboob_v256-place \
	haboob_v256-floorplan-check haboob_v256-early memory-check-demo

# The layout flow step by step, the functional ECO on the routed base, the clock gates and spare
# cells on it, the metal change on those and the timing ECO rounds on the metal change, then the
# twelve-peer derivative and its round, the wide-memory derivative, then the whole sign-off of the
# nine levels and the own checks on each routed database, whose scan shift takes its chains from the
# hand-off views. Each step's wall time and exit code go to $(SIGNOFF_TIMES).
# The sign-off runs go one at a time on 7 threads. Alone, haboob_eco's run peaked at 23.0 GB of the
# machine's 47 GB (six timing sessions beside the run's own 9 GB), so two at a time can exceed the
# memory, as the OOM killer showed in the clean run of release 1.7. Each step's peak resident memory
# goes to the .memory twin of $(SIGNOFF_TIMES), and the memory check holds each batch of runs to 80%
# of the machine.
SIGNOFF_THREADS ?= 7
SIGNOFF_BATCHES = $(SIGNOFF_CONFIG) signoff/haboob_summary.toml signoff/haboob_power.toml signoff/haboob_metal.toml \
	signoff/haboob_eco.toml signoff/haboob_fast.toml signoff/haboob12.toml signoff/haboob12_eco.toml \
	signoff/haboob_v256.toml
SIGNOFF_TIMES = build/signoff_times.txt
SIGNOFF_STEPS = synth floorplan place $(FLOW_RESULTS)/3_place.odb unit-picture cts grt route final \
	routed-picture bumps summary-synth summary equiv-summary power-synth power equiv-power metal-synth \
	metal equiv-metal eco equiv-eco equiv-eco-scan fast-endpoints fast equiv-fast haboob12-synth \
	haboob12-floorplan haboob12-place haboob12-floorplan-check haboob12-early haboob12-cts haboob12-grt \
	haboob12-route haboob12-final haboob12-routed-picture haboob12-bumps haboob12-equiv haboob12 \
	equiv-haboob12 haboob12-eco equiv-haboob12_eco equiv-haboob12_eco-scan haboob_v256-synth \
	haboob_v256-floorplan haboob_v256-place haboob_v256-floorplan-check haboob_v256-early haboob_v256-cts \
	haboob_v256-grt haboob_v256-route haboob_v256-final haboob_v256-routed-picture haboob_v256-bumps \
	haboob_v256-equiv haboob_v256 equiv-haboob_v256 equiv-haboob_v256_rtl handoff
SUMMARY_CHECKS = SCAN_INTENT=$(SUMMARY_DIR)/7_summary.scan_intent.txt CHAIN_SPREAD=$(SUMMARY_CHAIN_SPREAD)
SPARE_CHECKS = SCAN_INTENT=$(POWER_DIR)/7_power.scan_intent.txt CHAIN_SPREAD=$(SUMMARY_CHAIN_SPREAD)
HABOOB12_CHECKS = CHECK_BUILD=build/checks/haboob12 CHECK_RTL="$(addprefix build/haboob12/,$(BASE_RTL))" \
	SCAN_INTENT=$(HABOOB12_DIR)/7_spares.scan_intent.txt CHAIN_SPREAD=$(SUMMARY_CHAIN_SPREAD)
HABOOB_V256_CHECKS = CHECK_BUILD=build/checks/haboob_v256 CHECK_RTL="$(addprefix $(HABOOB_V256_COPY)/,$(BASE_RTL))" \
	SCAN_INTENT=$(HABOOB_V256_DIR)/7_spares.scan_intent.txt CHAIN_SPREAD=$(SUMMARY_CHAIN_SPREAD)
timed = scripts/timed.sh $(1) $(SIGNOFF_TIMES)

.PHONY: signoff release
signoff:
	@mkdir -p build; rm -rf $(SIGNOFF_TIMES) $(SIGNOFF_TIMES:.txt=.memory) $(SIGNOFF_TIMES:.txt=.peaks); echo "commit $$(git rev-parse --short HEAD)" > $(SIGNOFF_TIMES)
	@for step in $(SIGNOFF_STEPS); do \
	  $(call timed,$$(basename $$step .odb)) $(MAKE) --no-print-directory $$step || exit 1; \
	done
	status=0; \
	for batch in $(SIGNOFF_BATCHES); do \
	  for config in $${batch//+/ }; do \
	    name=$$(basename $$config .toml); \
	    $(call timed,signoff_$$name) signoff run -j $(SIGNOFF_THREADS) $$config > build/signoff_$$name.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for config in $${batch//+/ }; do cat build/signoff_$$(basename $$config .toml).log; done; \
	done; \
	python3 scripts/check_memory.py $(SIGNOFF_TIMES:.txt=.memory) $(SIGNOFF_BATCHES) || status=1; \
	$(call timed,check_latency) $(MAKE) --no-print-directory check-latency check-latency-haboob12 \
	  check-latency-haboob_v256 || status=1; \
	$(call timed,checks_base) $(MAKE) --no-print-directory checks CHECK_DB=$(FLOW_RESULTS)/6_final.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/base/haboob_scan_chains.txt || status=1; \
	$(call timed,checks_summary) $(MAKE) --no-print-directory checks CHECK_DB=$(SUMMARY_DIR)/7_summary.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/summary/haboob_scan_chains.txt $(SUMMARY_CHECKS) || status=1; \
	$(call timed,checks_power) $(MAKE) --no-print-directory checks CHECK_DB=$(POWER_DIR)/7_power.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/power/haboob_scan_chains.txt $(SPARE_CHECKS) || status=1; \
	$(call timed,checks_metal) $(MAKE) --no-print-directory checks CHECK_DB=$(METAL_DIR)/8_metal.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/metal/haboob_scan_chains.txt $(SPARE_CHECKS) || status=1; \
	$(call timed,checks_eco) $(MAKE) --no-print-directory checks CHECK_DB=$(ECO_DIR)/7_eco.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/eco/haboob_scan_chains.txt $(SPARE_CHECKS) || status=1; \
	$(call timed,checks_fast) $(MAKE) --no-print-directory checks CHECK_DB=$(FAST_DIR)/8_fast.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/fast/haboob_scan_chains.txt $(SPARE_CHECKS) || status=1; \
	$(call timed,checks_haboob12) $(MAKE) --no-print-directory checks CHECK_DB=$(HABOOB12_DIR)/7_spares.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/haboob12/haboob_scan_chains.txt $(HABOOB12_CHECKS) || status=1; \
	$(call timed,checks_haboob12_eco) $(MAKE) --no-print-directory checks CHECK_DB=$(HABOOB12_ECO_DIR)/7_eco.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/haboob12_eco/haboob_scan_chains.txt $(HABOOB12_CHECKS) || status=1; \
	$(call timed,checks_haboob_v256) $(MAKE) --no-print-directory checks CHECK_DB=$(HABOOB_V256_DIR)/7_spares.odb \
	  SCAN_ORDER=$(HANDOFF_DIR)/haboob_v256/haboob_scan_chains.txt $(HABOOB_V256_CHECKS) || status=1; \
	$(call timed,haboob12_eco_frozen) $(MAKE) --no-print-directory haboob12-eco-frozen || status=1; \
	$(call timed,views_check) $(MAKE) --no-print-directory views-check || status=1; \
	$(call timed,reports) $(MAKE) --no-print-directory cell-report exception-table || status=1; \
	$(call timed,reports_haboob12) $(MAKE) --no-print-directory cell-report REPORT_DB=$(HABOOB12_DIR)/7_spares.odb \
	  REPORT_SYNTH=$(HABOOB12_BUILD)/synth/haboob.v REPORT_DIR=build/checks/haboob12/reports \
	  CELL_PARTS=cells,hold,links,paths || status=1; \
	$(call timed,reports_power) $(MAKE) --no-print-directory cell-report REPORT_DB=$(POWER_DIR)/7_power.odb \
	  REPORT_SYNTH=$(POWER_SYNTH)/haboob.v REPORT_DIR=build/checks/power/reports CELL_PARTS=cells,hold,links,paths \
	  || status=1; \
	$(call timed,reports_haboob_v256) $(MAKE) --no-print-directory cell-report REPORT_DB=$(HABOOB_V256_DIR)/7_spares.odb \
	  REPORT_SYNTH=$(HABOOB_V256_BUILD)/synth/haboob.v REPORT_DIR=build/checks/haboob_v256/reports \
	  CELL_PARTS=cells,hold,links,paths || status=1; \
	cat $(SIGNOFF_TIMES) $(SIGNOFF_TIMES:.txt=.memory); exit $$status

# The memory check fails on two runs whose peaks, as haboob_eco's alone, sum above its budget.
.PHONY: memory-check-demo
memory-check-demo:
	@mkdir -p build/demo; printf 'signoff_haboob_eco 22984 190 1329\nsignoff_haboob_fast 22984 190 1329\n' \
	  > build/demo/paired.memory
	@python3 scripts/check_memory.py build/demo/paired.memory signoff/haboob_eco.toml+signoff/haboob_fast.toml \
	  --total-mb 48328; test $$? = 1 && echo "PASS memory-check-demo: the pair is refused"

# the release bars on the nine levels, after a passing 'make signoff'
RELEASE_TIMES = build/release_times.txt
release:
	rm -rf $(RELEASE_TIMES) $(RELEASE_TIMES:.txt=.memory) $(RELEASE_TIMES:.txt=.peaks); status=0; \
	for batch in $(SIGNOFF_BATCHES); do \
	  for config in $${batch//+/ }; do \
	    name=$$(basename $$config .toml); \
	    scripts/timed.sh signoff_$$name $(RELEASE_TIMES) signoff run -j $(SIGNOFF_THREADS) --out build/release/$$name \
	      --release $$config > build/release_$$name.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	  for config in $${batch//+/ }; do cat build/release_$$(basename $$config .toml).log; done; \
	done; \
	python3 scripts/check_memory.py $(RELEASE_TIMES:.txt=.memory) $(SIGNOFF_BATCHES) || status=1; \
	cat $(RELEASE_TIMES); exit $$status
