SIGNOFF_CORES ?= 8
CI_LOGS = $(BUILD)/ci

.PHONY: ci ci-released ci-l4 ci-function ci-early ci-early-eco check-lanes-selftest

# The two sizes run side by side, each with its share of the cores, after the
# kit update that both read. Each keeps its own log, printed at the end.
ci: kit
	@mkdir -p $(CI_LOGS); status=0; \
	$(MAKE) --no-print-directory -k ci-released FLOW_CORES=7 SIGNOFF_CORES=4 > $(CI_LOGS)/released.log 2>&1 & released=$$!; \
	$(MAKE) --no-print-directory -k ci-l4 L4_CORES=7 SIGNOFF_CORES=4 > $(CI_LOGS)/l4.log 2>&1 & derivative=$$!; \
	wait $$released || status=1; \
	wait $$derivative || status=1; \
	echo "=== released levels"; cat $(CI_LOGS)/released.log; \
	echo "=== four-lane derivative"; cat $(CI_LOGS)/l4.log; \
	exit $$status

ci-released: ci-function check-floorplan-selftest eco-selftest eco-swap ci-early ci-early-eco check-floorplan check-lanes-selftest

ci-l4: ci-function-l4 ci-early-l4 check-floorplan-l4

ci-function:
	signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_function

# the flow through global placement, then its constraints and taps
ci-early: place
	signoff run signoff/mcs.toml --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early

# the ECO level on the same placement, with the kit update's corners
ci-early-eco: place kit
	signoff run signoff/mcs_eco.toml --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early_eco

# the three-lane netlist checked against the four-lane design file must fail
check-lanes-selftest: synth
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/check_lanes.py $(FLOW_OUT)/1_2_yosys.v --design design_l4.json > $(BUILD)/checks/lanes_bad.log 2>&1; \
	status=$$?; cat $(BUILD)/checks/lanes_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL lanes' $(BUILD)/checks/lanes_bad.log; then \
	  echo "check_lanes.py passed a three-lane netlist against the four-lane design file"; exit 1; \
	fi; \
	echo "check_lanes.py fails the mismatched build, as it must"
