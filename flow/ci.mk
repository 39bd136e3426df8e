SIGNOFF_CORES ?= 8

.PHONY: ci ci-function ci-early

ci: ci-function check-floorplan-selftest ci-early check-floorplan

ci-function:
	signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_function

# the flow through global placement, then its constraints and taps
ci-early: place
	signoff run signoff/mcs.toml --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early
