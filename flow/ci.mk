SIGNOFF_CORES ?= 8
CI_LOGS = $(BUILD)/ci

.PHONY: ci ci-flow ci-flow-l4 ci-function ci-selftest ci-early ci-early-eco check-lanes-selftest

# The flow of each size, the function groups of each size and the self-tests
# run side by side, five parts in all, after the kit update that both flows
# read. Each part keeps its own log, and all are printed at the end.
CI_PARTS = ci-flow ci-flow-l4 ci-function-l4 ci-function ci-selftest
ci: kit
	@mkdir -p $(CI_LOGS); status=0; pids=""; \
	for part in $(CI_PARTS); do \
	  $(MAKE) --no-print-directory -k $$part FLOW_CORES=7 L4_CORES=7 SIGNOFF_CORES=4 > $(CI_LOGS)/$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for part in $(CI_PARTS); do echo "=== $$part"; cat $(CI_LOGS)/$$part.log; done; \
	exit $$status

# Each flow part places its level, then runs the checks of that placement
# side by side. -o marks the placement as made, so that no check enters the
# flow again while the others read its results. The placement report and
# picture judge nothing, so CI leaves them out.
CI_CHECKS = $(MAKE) --no-print-directory -k -j -O

ci-flow:
	$(MAKE) --no-print-directory place-database
	$(CI_CHECKS) -o synth -o place ci-early ci-early-eco check-floorplan check-lanes-selftest reset-reach-synth

ci-flow-l4: kit l4-settings
	$(L4) place-database
	$(CI_CHECKS) -o place-l4 ci-early-l4 check-floorplan-l4 reset-reach-synth-l4

# the own checks' bad cases, which need no placement, and the reset reach check's cases
ci-selftest: check-floorplan-selftest eco-selftest eco-swap reset-reach-selftest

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
