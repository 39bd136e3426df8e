SIGNOFF_CORES ?= 8

.PHONY: ci ci-function ci-early ci-early-eco

ci: ci-function check-floorplan-selftest eco-selftest eco-swap ci-early ci-early-eco check-floorplan

ci-function:
	signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_function

# the flow through global placement, then its constraints and taps
ci-early: place
	signoff run signoff/mcs.toml --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early

# the ECO level on the same placement, with the kit update's corners
ci-early-eco: place kit
	signoff run signoff/mcs_eco.toml --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early_eco
