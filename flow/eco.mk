KIT ?= $(BUILD)/kit
ECO_BUILD ?= $(BUILD)/eco
ECO_START ?= $(FLOW_BUILD)/results/asap7/mcs/hold
ECO_RESULTS = $(ECO_BUILD)/results/asap7/mcs/eco
ECO_LOGS = $(ECO_BUILD)/logs/asap7/mcs/eco
ECO_CHECKS = $(BUILD)/checks/eco
ECO_CORES ?= 8
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 15
ECO_SLEW_MARGIN ?= 25
ECO_INCREMENTAL_LIMIT ?= 400

.PHONY: kit eco eco-route eco-checks eco-table eco-selftest eco-swap

# kit update
kit: $(KIT)/banned.tsv

$(KIT)/banned.tsv: scripts/kit_update.py
	@mkdir -p $(KIT)
	@$(PYTHON) scripts/kit_update.py --out $(KIT) --flavours $(KIT_FLAVOURS) > $(KIT)/kit_update.log 2>&1; \
	status=$$?; cat $(KIT)/kit_update.log; if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# The ECO runs in a flow variant of its own, on the kit update's Liberty,
# RC and extraction rules. Its dont_use list is the flow's and the banned
# masters.
ECO_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO_BUILD)) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) $(call kit_orfs_args,$(KIT)) \
	ECO_KIT=$(abspath $(KIT)) ECO_DIR=$(CURDIR)/eco WIRE_SLEW_TCL=$(CURDIR)/flow/wire_slew.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_INCREMENTAL_LIMIT=$(ECO_INCREMENTAL_LIMIT)

ECO_INPUTS = eco/eco_extract.tcl eco/eco.tcl eco/eco_finish.tcl flow/wire_slew.tcl eco/eco_reroute.tcl flow/shift_mode.tcl flow/via_rc.tcl

# a copy of the frozen routed database
$(ECO_RESULTS)/5_eco_in.odb: $(ECO_START)/6_1_fill.odb
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_1_fill.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(ECO_START)/6_1_fill.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(ECO_START)/scan_chains.tsv $(ECO_RESULTS)/
	cp $(FLOW_BUILD)/die.mk $(ECO_BUILD)/

$(ECO_START)/6_1_fill.odb:
	@echo "the frozen routed database $@ is missing: make hold-eco first"; exit 1

# The incremental route is tried first. If it stops or leaves violations,
# every signal net is routed again on the ECO's placement.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_eco_in.odb $(KIT)/banned.tsv $(ECO_INPUTS)
	rm -f $(ECO_RESULTS)/5_eco_in.spef $(ECO_RESULTS)/5_eco_placed.odb $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	-$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco
	@test -e $(ECO_RESULTS)/5_eco_placed.odb || { echo "eco: stopped before routing, see $(ECO_LOGS)/5_eco.log"; exit 1; }
	@if [ ! -e $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  echo "eco: the incremental route did not finish, every signal net is routed again"; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_reroute.tcl RUN_LOG_NAME_STEM=5_eco_reroute; fi
	@test -e $(ECO_RESULTS)/6_1_fill.odb

eco-route: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.odb

# the project's own checks on the ECO's views
eco-checks: $(ECO_RESULTS)/6_final.odb
	@status=0; \
	$(PYTHON) scripts/check_banned.py $(ECO_RESULTS)/6_final.odb --banned $(KIT)/banned.tsv || status=1; \
	$(PYTHON) scripts/check_frozen_layout.py $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory -k own-checks OWN_RESULTS=$(ECO_RESULTS) OWN_CHECKS=$(ECO_CHECKS) || status=1; \
	exit $$status

# timing through each changed cell, before and after, by mode and corner
eco-table: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) scripts/eco_table.py --changes $(ECO_RESULTS)/eco_changes.tsv \
	  --before $(ECO_START)/6_final.odb --after $(ECO_RESULTS)/6_final.odb --kit $(KIT) \
	  --work $(ECO_CHECKS)/table --jobs $(ECO_CORES) --out runs/eco_changes.rst

# The ECO's swap and rebuild code on a case of every banned master: none
# left, each as the kit update's tables say, equal before and after. The
# frozen block has none, so this is where that code runs.
eco-swap: $(KIT)/banned.tsv
	$(PYTHON) scripts/eco_swap_check.py --kit $(KIT) --work $(ECO_CHECKS)/swap

# each own check must fail on its bad case
eco-selftest: $(KIT)/banned.tsv
	@mkdir -p $(ECO_CHECKS)
	@failed=0; \
	for case in "check_banned.py tests/cases/eco_banned.v --banned $(KIT)/banned.tsv|FAIL banned" \
	  "check_frozen_layout.py tests/cases/eco_layout_frozen.def tests/cases/eco_layout_moved.def|FAIL macro" \
	  "eco_swap_check.py --kit tests/cases/eco_swap_bad --work $(ECO_CHECKS)/swap_bad|FAIL eco swap" \
	  "drc_windows.py tests/cases/drc_windows_bad|FAIL tests/cases/drc_windows_bad/drc holds no window" \
	  "closure_compare.py tests/cases/closure_repeat_bad/first tests/cases/closure_repeat_bad/second|FAIL digest 01_clock_rails" \
	  "eco_table.py --changes tests/cases/eco_changes_unknown.tsv --before tests/cases/eco_layout_frozen.def --after tests/cases/eco_layout_frozen.def --kit $(KIT) --work $(ECO_CHECKS)/table_bad --out $(ECO_CHECKS)/table_bad.rst|FAIL instance"; do \
	  command=$${case%|*}; expect=$${case##*|}; name=$${command%% *}; \
	  $(PYTHON) scripts/$$command > $(ECO_CHECKS)/selftest_$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^$$expect" $(ECO_CHECKS)/selftest_$$name.log; then \
	    echo "PASS $$name fails its bad case with '$$expect'"; \
	  else \
	    echo "FAIL $$name: exit $$status without '$$expect', see $(ECO_CHECKS)/selftest_$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# worst setup slack at SS of the paths that the macros launch and capture
.PHONY: macro-slack-eco
macro-slack-eco:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macro_slack.tcl RUN_LOG_NAME_STEM=macro_slack
