# Twelve-peer derivative: the triply patched copy with PEERS = 12 and its own model and bench
HABOOB12_COPY = build/haboob12
HABOOB12_PATCHES = $(METAL_PATCHES) derivative/haboob12/rtl.patch derivative/haboob12/model.patch \
  derivative/haboob12/tb.patch
HABOOB12_CASES = tests/cases/haboob12

.PHONY: haboob12-copy haboob12-cases haboob12-cases-check bench-haboob12 model-test-haboob12 check-latency-haboob12

# The copy writes only files whose content changed, so the recipe may run on every call.
$(HABOOB12_COPY)/design.json: $(HABOOB12_PATCHES) eco/make_copy.py design.json \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
	python3 eco/make_copy.py $(HABOOB12_COPY) $(HABOOB12_PATCHES)

haboob12-copy: $(HABOOB12_COPY)/design.json

# the committed cases, written by the copy's generator
haboob12-cases: haboob12-copy
	mkdir -p $(HABOOB12_CASES)
	rm -f $(HABOOB12_CASES)/*.hex
	cp $(HABOOB12_COPY)/tests/cases/*.hex $(HABOOB12_CASES)/

# the committed cases must be exactly those that the copy's generator writes, none missing or extra
haboob12-cases-check: haboob12-copy
	@status=0; \
	generated=$$(cd $(HABOOB12_COPY)/tests/cases && ls *.hex 2>/dev/null); \
	committed=$$(cd $(HABOOB12_CASES) && ls *.hex 2>/dev/null); \
	if [ -z "$$generated" ]; then echo "FAIL cases: the copy holds no case file"; status=1; fi; \
	for name in $$generated; do \
	  if [ ! -f $(HABOOB12_CASES)/$$name ]; then echo "FAIL cases: $(HABOOB12_CASES)/$$name missing"; status=1; \
	  elif ! cmp -s $(HABOOB12_COPY)/tests/cases/$$name $(HABOOB12_CASES)/$$name; then \
	    echo "FAIL cases: $(HABOOB12_CASES)/$$name differs from the generator's"; status=1; fi; \
	done; \
	for name in $$committed; do \
	  [ -f $(HABOOB12_COPY)/tests/cases/$$name ] || { echo "FAIL cases: $(HABOOB12_CASES)/$$name is not written by the generator"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "PASS cases: $$(echo $$generated | wc -w) files in $(HABOOB12_CASES) equal to the generator's"; \
	exit $$status

# the copy's reference model and its case files
model-test-haboob12: haboob12-copy
	python3 -m pytest -q -p no:cacheprovider $(HABOOB12_COPY)/model

bench-haboob12: haboob12-copy haboob12-cases-check
	signoff run signoff/haboob12.toml --only lock,design,bench

# every bench run with the select's pop probe, on the copy's RTL and cases
check-latency-haboob12: haboob12-copy
	scripts/run_check.sh $(CHECK_BUILD)/latency_haboob12/latency.log python3 scripts/bench_latency.py \
	  --design $(HABOOB12_COPY)/design.json --out $(CHECK_BUILD)/latency_haboob12 -- $(CHECK_SIM)

# Wide value memory: the triply patched copy on one 256x256 macro a bank, whose model, bench and
# cases are the triply patched copy's own
HABOOB_V256_COPY = build/haboob_v256
HABOOB_V256_PATCHES = $(METAL_PATCHES) derivative/haboob_v256/rtl.patch

.PHONY: haboob_v256-copy haboob_v256-cases-check bench-haboob_v256 check-latency-haboob_v256

$(HABOOB_V256_COPY)/design.json: $(HABOOB_V256_PATCHES) eco/make_copy.py design.json \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
	python3 eco/make_copy.py $(HABOOB_V256_COPY) $(HABOOB_V256_PATCHES)

haboob_v256-copy: $(HABOOB_V256_COPY)/design.json

# the patch touches no model, so the copy's cases must be the triply patched copy's
haboob_v256-cases-check: haboob_v256-copy metal-copy
	@generated=$$(cd $(HABOOB_V256_COPY)/tests/cases && ls *.hex 2>/dev/null); \
	test -n "$$generated" || { echo "FAIL cases: $(HABOOB_V256_COPY) holds no case file"; exit 1; }; \
	if diff -r -q $(HABOOB_V256_COPY)/tests/cases $(METAL_COPY)/tests/cases && \
	   diff -r -q -x __pycache__ $(HABOOB_V256_COPY)/model $(METAL_COPY)/model && \
	   diff -r -q $(HABOOB_V256_COPY)/tb $(METAL_COPY)/tb; then \
	  echo "PASS cases: $$(echo $$generated | wc -w) case files, the model and the bench equal to the triply patched copy's"; \
	else echo "FAIL cases: the wide-memory copy's cases, model or bench differ from the triply patched copy's"; exit 1; fi

bench-haboob_v256: haboob_v256-copy haboob_v256-cases-check
	signoff run signoff/haboob_v256.toml --only lock,design,bench

check-latency-haboob_v256: haboob_v256-copy
	scripts/run_check.sh $(CHECK_BUILD)/latency_haboob_v256/latency.log python3 scripts/bench_latency.py \
	  --design $(HABOOB_V256_COPY)/design.json --out $(CHECK_BUILD)/latency_haboob_v256 -- $(CHECK_SIM)
