PLACED_ODB ?= $(BUILD)/flow/results/asap7/mcs/base/3_place.odb
OPENROAD_PYTHON = openroad -python -exit

.PHONY: check-floorplan check-floorplan-selftest

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED_ODB) --config flow/config.mk
	$(OPENROAD_PYTHON) scripts/power_sources.py $(PLACED_ODB) --toml signoff/mcs.toml
	$(OPENROAD_PYTHON) scripts/power_sources.py $(PLACED_ODB) --toml signoff/mcs_eco.toml
	@if $(OPENROAD_PYTHON) scripts/power_sources.py $(PLACED_ODB) --toml tests/cases/power_sources_bad.toml; then \
	  echo "power_sources.py passed sources off the bump model"; exit 1; fi; \
	echo "power_sources.py fails sources off the bump model, as it must"

# A square die with pins on the wrong edges, an unpaired macro, a plain flop
# and a signal pin on M9 must fail every check.
check-floorplan-selftest:
	@mkdir -p $(BUILD)/checks
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def \
	  --config tests/cases/floorplan_bad.mk --pending /dev/null > $(BUILD)/checks/floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/checks/floorplan_bad.log; \
	if [ $$status -ne 1 ] || grep -q '^PASS' $(BUILD)/checks/floorplan_bad.log; then \
	  echo "check_floorplan.py did not fail every check on the bad case"; exit 1; \
	fi; \
	echo "check_floorplan.py fails the bad case, as it must"
