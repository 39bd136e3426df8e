PLACED_ODB ?= $(BUILD)/flow/results/asap7/mcs/base/3_place.odb
OPENROAD_PYTHON = openroad -python -exit

.PHONY: check-floorplan check-floorplan-selftest power-place drop-place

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

# Static drop before routing, an own analysis, since sign-off's drop needs a
# routed database. A sign-off power run on the unrouted database simulates the
# workload and writes its activity before it stops at the extraction, which
# finds no routed net. flow/drop_place.tcl then takes each cell's power from
# the timer with that activity, each macro's from the limits, and feeds each
# net only at the sources of the sign-off configuration.
DROP_TOML ?= signoff/mcs.toml
# the placed database, or the one after the clock tree with the tree's power in
DROP_STAGE ?= 3_place
DROP_ODB = $(dir $(PLACED_ODB))$(DROP_STAGE).odb
DROP_NAME = $(basename $(notdir $(DROP_TOML)))_$(DROP_STAGE)
DROP_ACTIVITY = $(BUILD)/signoff/$(DROP_NAME)_power/activity/activity.tcl
DROP_REPORTS = $(FLOW_BUILD)/reports/asap7/mcs/base

power-place: $(DROP_ODB)
	-signoff run $(DROP_TOML) --only power -D odb=$(abspath $(DROP_ODB)) -j 2 --out $(BUILD)/signoff/$(DROP_NAME)_power
	@test -s $(DROP_ACTIVITY) || { echo "the power run wrote no activity: $(DROP_ACTIVITY)"; exit 1; }

drop-place: power-place
	$(ORFS) WORK_HOME=$(abspath $(FLOW_BUILD)) run RUN_SCRIPT=$(CURDIR)/flow/drop_place.tcl RUN_LOG_NAME_STEM=drop_$(DROP_STAGE) \
	  DROP_ACTIVITY=$(abspath $(DROP_ACTIVITY)) DROP_TOML=$(CURDIR)/$(DROP_TOML) DROP_STAGE=$(DROP_STAGE)
	@for net in VDD VSS; do \
	  $(PYTHON) scripts/drop_map.py $(DROP_REPORTS)/drop_$(DROP_STAGE)_$$net.csv $(DROP_REPORTS)/place_picture.tsv \
	    $(DROP_REPORTS)/drop_$(DROP_STAGE)_$$net.png --net $$net --toml $(DROP_TOML) || exit 1; \
	done
