BUMP_SOURCES = signoff/haboob_bumps.toml

.PHONY: bumps

# feed points of the IR analysis, at the bump sites on the routed M9 straps
bumps: final
	python3 scripts/bump_sources.py $(FLOW_RESULTS)/6_final.def $(BUMP_SOURCES)
