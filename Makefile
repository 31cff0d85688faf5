SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/haboob.toml

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/bumps.mk
include models/model.mk
include tools/equiv.mk
include scripts/checks.mk

.PHONY: ci bench model-test floorplan-check early

# reference model self-checks
model-test:
	python3 -m pytest -q -p no:cacheprovider model

# the sign-off command's checks on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# floorplan and scan targets on the placed design
floorplan-check: place
	python3 scripts/check_floorplan.py --config flow/config.mk $(FLOW_RESULTS)/3_3_place_gp.def

# constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def

ci: model-test bench place floorplan-check equiv early

# whole sign-off of the routed base and of the ECO revision, then the own checks on both
.PHONY: signoff
signoff: final bumps eco handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run signoff/haboob_eco.toml || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(ECO_DIR)/7_eco.odb || status=1; \
	exit $$status
